set timing_corners {ss ff}
set ::clock_tree_built 1
source flow/setup.tcl
open_design cts
source_hook global_route

# The bank pins are 24 nm M4 squares on the west edge, 48 nm from the M4 supply pins. Where
# an M5 track runs through a pin, the router lands a via on it whose M4 cover reaches the
# supply pin (over 300 spacing faults at each such bank, and none where the track misses
# the pin). That track is blocked along the pin edge, so the pins are reached on M4.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m5_half [expr {[$m5 getWidth] / 2}]
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set spans {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        foreach x $m5_tracks {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                dict lappend spans $x [$box yMin] [$box yMax]
            }
        }
    }
    dict for {x ys} $spans {
        odb::dbObstruction_create $block $m5 [expr {$x - $m5_half}] [tcl::mathfunc::min {*}$ys] \
            [expr {$x + $m5_half}] [tcl::mathfunc::max {*}$ys]
        incr blocked
    }
}
puts "M5 tracks blocked over macro pins: $blocked"

# layer capacity
# The hot spot is the pin edge of the middle banks, where the row is crossed over the banks
# on M5 alone. M2 and M3 keep room for pin access in the rows, and the rest is spread upwards,
# which leaves the hot spot at 109% with no overflow.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0.1

set report $build_dir/reports/global_route.rpt
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
set out [open $report w]
puts $out "global route: setup [worst_slack -max -scene ss] hold ss [worst_slack -min -scene ss] ff [worst_slack -min -scene ff]"
close $out

# repair on the routed estimate
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
set out [open $report a]
puts $out "after repair: setup [worst_slack -max -scene ss] hold ss [worst_slack -min -scene ss] ff [worst_slack -min -scene ff]"
close $out
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_design_area >> $report

write_guides $build_dir/global_route.guide
save_checkpoint global_route
