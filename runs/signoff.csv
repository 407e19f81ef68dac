name,figure,value
quarto_ace,bench_lanes,6
quarto_ace,bench_set_cycles,42731
quarto_ace,cell_area_um2,8121.77
quarto_ace,core_area_um2,23950.3
quarto_ace,die_area_um2,23950.3
quarto_ace,excepted_endpoints,1992
quarto_ace,exceptions,20
quarto_ace,hold_slack_ns,0.005781
quarto_ace,lanes,6
quarto_ace,max_delays_ns,0.909
quarto_ace,period_ns,0.909
quarto_ace,power_mw,109.557
quarto_ace,set_overhead_cycles,2795
quarto_ace,setup_slack_ns,0.022358
quarto_ace,synth_cells,42865
quarto_ace,timed_endpoints,38520
quarto_ace,wire_length_um,392544
