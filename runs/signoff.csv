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
quarto_ace-eco,bench_lanes,6
quarto_ace-eco,bench_set_cycles,42731
quarto_ace-eco,cell_area_um2,8125.99
quarto_ace-eco,core_area_um2,23950.3
quarto_ace-eco,die_area_um2,23950.3
quarto_ace-eco,excepted_endpoints,1996
quarto_ace-eco,exceptions,20
quarto_ace-eco,hold_slack_ns,0.005781
quarto_ace-eco,lanes,6
quarto_ace-eco,max_delays_ns,0.909
quarto_ace-eco,period_ns,0.909
quarto_ace-eco,power_mw,109.562
quarto_ace-eco,set_overhead_cycles,2795
quarto_ace-eco,setup_slack_ns,0.022358
quarto_ace-eco,synth_cells,44412
quarto_ace-eco,timed_endpoints,38528
quarto_ace-eco,wire_length_um,393469
