set timing_corners {ss ff}
set ::clock_tree_built 1
source flow/setup.tcl
open_design global_route
source_hook detail_route
read_guides $build_dir/global_route.guide

# antennas on the global routes
set antenna_report $build_dir/reports/antenna.rpt
if {[check_antennas -report_file $antenna_report] > 0} {
    repair_antennas -jumper_only
}

detailed_route -output_drc $build_dir/reports/route_drc.rpt -top_routing_layer M6 -verbose 1
check_antennas -report_file $antenna_report
global_connect

save_checkpoint detail_route
