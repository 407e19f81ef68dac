source /opt/signoff/sdc.tcl

# the speed grade sets the core period in ps, which bounds the crossings here as in functional mode:
# 909 for quarto_ace (1.1 GHz) and 800 for quarto_ace_1250 (1.25 GHz)
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set to the core period in ps of the speed grade"
}
set core_period $::env(CORE_PERIOD_PS)

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock paths: at most 85 ps of transition at every pin of the trees, as in functional mode
set_max_transition -clock_path 85 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# twice the derate on the SRAM macros, which have only a typical view; the capture RAM is a
# 256x64 or, in the memory derivative, a 256x128
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan shift mode: every flip-flop takes its scan input, every clock gate is open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# core_clk: capture and coefficient buses, chains 0 to 10
set core_inputs [get_ports {cap_valid cap_first cap_id[*] cap_basis_i[*] cap_basis_q[*] cap_target_i[*] cap_target_q[*] coef_ready scan_en test_mode}]
lappend core_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {cap_req cap_job cap_req_id[*] coef_valid coef_job coef_last coef_index[*] coef_i[*] coef_q[*]}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# reg_clk: register port, chain 11
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[11]}]
set register_outputs [get_ports {reg_ack reg_error reg_rdata[*] scan_out[11]}]
set_input_delay {*}$reg -max 3000 $register_inputs
set_input_delay {*}$reg -min 0 $register_inputs
set_output_delay {*}$reg -max 3000 $register_outputs
set_output_delay {*}$reg -min 0 $register_outputs

# resets
# with the synchronizers bypassed each reset pin drives its domain directly, and it also reaches the
# other domain's view of it. The pins get a zero delay only so that their paths exist, and the bounds
# below time them as in functional mode.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$reg 0 [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
# the tester holds each reset steady around the shift edges, so hold is not checked from the reset pins
set_false_path -hold -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# crossings between core_clk and reg_clk
# no scan chain crosses between the clocks. The functional crossings keep the bound of one core period that the register handshake relies on.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the clocks stay asynchronous in shift, and no hold relation exists between them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
