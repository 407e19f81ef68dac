source /opt/signoff/sdc.tcl

# the speed grade sets the core period in ps: 909 for quarto_ace (1.1 GHz) and 800 for
# quarto_ace_1250 (1.25 GHz). Every tool that reads these constraints is given it, and none falls
# back on a default. The setup uncertainty and the test port budgets are 3% and 30% of it.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set to the core period in ps of the speed grade"
}
set core_period $::env(CORE_PERIOD_PS)

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup [format %.1f [expr {0.03 * $core_period}]] [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# clock paths: at most 85 ps of transition at every pin of the trees, a bound that the tree of
# release 1.1 met at the slow corner (84.1 ps worst)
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

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# core_clk: capture bus, west edge
set capture_inputs [get_ports {cap_valid cap_first cap_id[*] cap_basis_i[*] cap_basis_q[*] cap_target_i[*] cap_target_q[*]}]
set capture_outputs [get_ports {cap_req cap_job cap_req_id[*]}]
set_input_delay {*}$core -max 320 $capture_inputs
set_input_delay {*}$core -min 0 $capture_inputs
set_output_delay {*}$core -max 320 $capture_outputs
set_output_delay {*}$core -min 0 $capture_outputs

# core_clk: coefficient bus, east edge
set coefficient_outputs [get_ports {coef_valid coef_job coef_last coef_index[*] coef_i[*] coef_q[*]}]
set_input_delay {*}$core -max 410 [get_ports coef_ready]
set_input_delay {*}$core -min 0 [get_ports coef_ready]
set_output_delay {*}$core -max 410 $coefficient_outputs
set_output_delay {*}$core -min 0 $coefficient_outputs

# core_clk: scan chains 0 to 10 and the test inputs
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max [format %.1f [expr {0.3 * $core_period}]] $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max [format %.1f [expr {0.3 * $core_period}]] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# reg_clk: register port, north edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_error reg_rdata[*]}]
set_input_delay {*}$reg -max 2000 $register_inputs
set_input_delay {*}$reg -min 0 $register_inputs
set_output_delay {*}$reg -max 2000 $register_outputs
set_output_delay {*}$reg -min 0 $register_outputs

# reg_clk: scan chain 11
set_input_delay {*}$reg -max 1500 [get_ports {scan_in[11]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$reg -max 1500 [get_ports {scan_out[11]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[11]}]

# resets
# the reset pins get a zero delay only so that their paths exist, and the bounds below time them
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$reg 0 [get_ports reg_rst_n]

# both resets are asynchronous at the pins and enter through two-stage synchronizers. Their settling is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
# the first synchronizer stage may take either value of an asynchronous pin, so hold is not checked from the reset pins
set_false_path -hold -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# crossings between core_clk and reg_clk
# the register handshake holds address, data and read data stable until the synchronized request or acknowledge is seen. The crossing data must settle within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold relation exists between the asynchronous clocks, and the synchronizers absorb an early change
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
