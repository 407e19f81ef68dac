name,figure,value
quarto_ace,bench_lanes,6
quarto_ace,bench_set_cycles,42731
quarto_ace,cell_area_um2,8196.41
quarto_ace,core_area_um2,23950.3
quarto_ace,die_area_um2,23950.3
quarto_ace,excepted_endpoints,1996
quarto_ace,exceptions,20
quarto_ace,hold_slack_ns,0.00834
quarto_ace,lanes,6
quarto_ace,max_delays_ns,0.909
quarto_ace,period_ns,0.909
quarto_ace,power_mw,91.633
quarto_ace,set_overhead_cycles,2795
quarto_ace,setup_slack_ns,0.049343
quarto_ace,synth_cells,42670
quarto_ace,timed_endpoints,37536
quarto_ace,wire_length_um,386782
