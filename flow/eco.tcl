set timing_corners {ss ff}
set ::clock_tree_built 1
source flow/setup.tcl
open_design detail_route
source_hook eco

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set report $build_dir/reports/eco.rpt

proc slacks {} {
    return [format "setup %.1f ps, hold ss %.1f ps, hold ff %.1f ps" [worst_slack -max -scene ss] \
        [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
}

extract_parasitics -for_timing -ext_model_file $rules
set out [open $report w]
puts $out "routed: [slacks]"

source flow/hold_paths.tcl

# A round is run only where the routed layout misses a margin or a hold buffer stands on a
# path within 80 ps of failing setup, so an ECO with nothing to mend leaves the database as
# the router wrote it. The flow's extraction reads setup about 16 ps better than sign-off's.
set setup_margin 20
set hold_margin 6
set setup_critical 80
set setup_extracted [worst_slack -max -scene ss]
set hold_extracted [worst_slack -min]
set critical_before [critical_hold_buffers $setup_critical]
puts $out "hold buffers on paths within $setup_critical ps of failing setup: $critical_before"
if {$setup_extracted < $setup_margin || $hold_extracted < $hold_margin || $critical_before > 0} {
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
        }]]
    }
    global_route -start_incremental

    # the loads that do not need a chain's delay are fed from ahead of it, judged on the
    # extraction with 15 ps of hold kept in hand
    lassign [split_hold_chains $setup_critical 15] moved copies
    puts $out "loads moved ahead of their hold buffers: $moved, gates copied for them: $copies"

    # Repair works on the global routes, which read hold at FF up to 10 ps better than the
    # extraction. Its margins are raised by what the estimate reads above the extraction,
    # at most 15 ps, and the extraction after the round judges it.
    if {$setup_extracted < $setup_margin || $hold_extracted < $hold_margin} {
        estimate_parasitics -global_routing
        set setup_repair [expr {$setup_margin + min(15, max(0, [worst_slack -max -scene ss] - $setup_extracted))}]
        set hold_repair [expr {$hold_margin + min(15, max(0, [worst_slack -min] - $hold_extracted))}]
        puts $out [format "repair margins: setup %.1f ps, hold %.1f ps" $setup_repair $hold_repair]
        repair_timing -setup -setup_margin $setup_repair
        repair_timing -hold -hold_margin $hold_repair
    }
    detailed_placement

    # nets whose pins changed or moved lose their wires and are routed again
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
        }]]
        if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts $out "nets routed again: $touched"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -top_routing_layer M6 -verbose 1
    global_connect

    extract_parasitics -for_timing -ext_model_file $rules
    puts $out "after the round: [slacks]"
    puts $out "hold buffers on paths within $setup_critical ps of failing setup: [critical_hold_buffers $setup_critical]"
}
close $out

save_checkpoint eco
