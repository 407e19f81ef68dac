# functional clocks without a clock-path transition limit
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
