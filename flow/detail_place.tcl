source flow/setup.tcl
open_design scan_stitch
source_hook detail_place

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# slow corner, with the derates and uncertainty of the SDC and ideal clocks
estimate_parasitics -placement
set report $build_dir/reports/detail_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_design_area >> $report

write_verilog $build_dir/detail_place.v
save_checkpoint detail_place
