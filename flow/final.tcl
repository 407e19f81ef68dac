set timing_corners {ss ff}
set ::clock_tree_built 1
source flow/setup.tcl
open_design fill
source_hook final

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef

set report $build_dir/reports/final_timing.rpt
set out [open $report w]
puts $out [format "setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps" [worst_slack -max -scene ss] \
    [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
close $out
report_tns >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -scene ff >> $report
report_design_area >> $report

# fill cells hold no logic and are left out of the netlist
write_verilog -remove_cells $fill_masters $build_dir/final.v
save_checkpoint final
