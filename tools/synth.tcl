# settings come from make through the environment
set top $env(SYNTH_TOP)
set libs $env(PLATFORM_DIR)/lib/NLDM

set_thread_count $env(THREADS)

# slow corner, LVT first so that it gives the units, the flip-flops and the default choice
foreach vt {L SL} {
    read_liberty [list \
        $libs/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
        $libs/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz]
}
set macro_libs {}
foreach macro $env(SYNTH_MACROS) {
    lappend macro_libs $libs/$macro.lib
}
read_liberty $macro_libs

# cells the layout does not take
# DFFHQx4 has no scan twin, and scan flip-flops come in only at the scan swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHLx* DLLx* SDF* ICG*}

# the SLVT twin of a cell costs this much more, which keeps SLVT to the late paths
# an extra late derate leaves room for what placement and the clock tree lose
set_layout_estimate -figures [list leak_price $env(SLVT_PRICE) derate $env(SYNTH_DERATE)]

# registers stay as written, so that the register check and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)

# units stay modules, so that cells and paths can be counted by unit
if {$env(SYNTH_UNITS) ne ""} {
    set_keep_hierarchy -in_place $env(SYNTH_UNITS)
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# an always-open gate would otherwise be removed, and scan needs every one
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

file delete -force $env(SYNTH_STAGES)
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

# the layout gets one flat module whose names start with the unit path, which the router and sign-off take as plain names
write_netlist -flat -paths $env(SYNTH_NETLIST)

set reports $env(SYNTH_REPORTS)
file mkdir $reports
write_netlist $reports/hierarchy.v
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_cell_usage -flat > $reports/cells_flat.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_self_check > $reports/self_check.txt
