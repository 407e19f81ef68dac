name,figure,value
quarto_ace,bench_lanes,6
quarto_ace,bench_set_cycles,42731
quarto_ace,cell_area_um2,8137.83
quarto_ace,core_area_um2,23950.3
quarto_ace,die_area_um2,23950.3
quarto_ace,excepted_endpoints,2002
quarto_ace,exceptions,20
quarto_ace,hold_slack_ns,0.009319
quarto_ace,lanes,6
quarto_ace,max_delays_ns,0.909
quarto_ace,period_ns,0.909
quarto_ace,power_mw,91.6801
quarto_ace,set_overhead_cycles,2795
quarto_ace,setup_slack_ns,0.032111
quarto_ace,synth_cells,42103
quarto_ace,timed_endpoints,37548
quarto_ace,wire_length_um,399464
quarto_ace_1250,bench_lanes,6
quarto_ace_1250,bench_set_cycles,42731
quarto_ace_1250,cell_area_um2,8303.67
quarto_ace_1250,core_area_um2,23950.3
quarto_ace_1250,die_area_um2,23950.3
quarto_ace_1250,excepted_endpoints,2002
quarto_ace_1250,exceptions,20
quarto_ace_1250,hold_slack_ns,0.008534
quarto_ace_1250,lanes,6
quarto_ace_1250,max_delays_ns,0.8
quarto_ace_1250,period_ns,0.8
quarto_ace_1250,power_mw,99.1333
quarto_ace_1250,set_overhead_cycles,2795
quarto_ace_1250,setup_slack_ns,0.033586
quarto_ace_1250,synth_cells,43505
quarto_ace_1250,timed_endpoints,37548
quarto_ace_1250,wire_length_um,392995
quarto_ace_compact,bench_lanes,6
quarto_ace_compact,bench_set_cycles,42731
quarto_ace_compact,cell_area_um2,8180.39
quarto_ace_compact,core_area_um2,18381.7
quarto_ace_compact,die_area_um2,18381.7
quarto_ace_compact,excepted_endpoints,2002
quarto_ace_compact,exceptions,20
quarto_ace_compact,hold_slack_ns,0.010006
quarto_ace_compact,lanes,6
quarto_ace_compact,max_delays_ns,0.909
quarto_ace_compact,period_ns,0.909
quarto_ace_compact,power_mw,91.7188
quarto_ace_compact,set_overhead_cycles,2795
quarto_ace_compact,setup_slack_ns,0.064511
quarto_ace_compact,synth_cells,42103
quarto_ace_compact,timed_endpoints,37548
quarto_ace_compact,wire_length_um,363057
quarto_ace_ram128,bench_lanes,6
quarto_ace_ram128,bench_set_cycles,42731
quarto_ace_ram128,cell_area_um2,8109.7
quarto_ace_ram128,core_area_um2,23950.3
quarto_ace_ram128,die_area_um2,23950.3
quarto_ace_ram128,excepted_endpoints,2002
quarto_ace_ram128,exceptions,20
quarto_ace_ram128,hold_slack_ns,0.008795
quarto_ace_ram128,lanes,6
quarto_ace_ram128,max_delays_ns,0.909
quarto_ace_ram128,period_ns,0.909
quarto_ace_ram128,power_mw,83.3085
quarto_ace_ram128,set_overhead_cycles,2795
quarto_ace_ram128,setup_slack_ns,0.041866
quarto_ace_ram128,synth_cells,41910
quarto_ace_ram128,timed_endpoints,37526
quarto_ace_ram128,wire_length_um,392563
