source flow/setup.tcl
open_design pdn
source_hook place

set density 0.55
global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/place_timing.rpt
report_tns >> $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $build_dir/reports/place_timing.rpt

save_checkpoint place
