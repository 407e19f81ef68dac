set timing_corners {ss ff}
source flow/setup.tcl
open_design detail_place
source_hook cts

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The platform's clock wire is 51 ohm/um, while the tree's long wires run on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM clock gates
# Every SRAM clock pin is driven by a clock gate of its own. Each gate is placed beside its
# pin and taken off the clock net before the tree, so that the builder does not give the
# macros a tree of their own; it is hung on the register tree afterwards. Every gate is an
# ICGx5: a bank's pins face a channel without rows, so its gates stand about 20 um away, and
# with ICGx3 there the write clock's slew reached 114 ps at SS; at a capture RAM an ICGx3 gave
# 108.3 ps at SS (release 1.2), over the 85 ps that the constraints allow on clock paths.
set macro_gate_masters [dict create fakeram_256x64 ICGx5_ASAP7_75t_L fakeram_256x128 ICGx5_ASAP7_75t_L \
    fakeregfile_128x64 ICGx5_ASAP7_75t_L]
set macro_gates {}
foreach cell [get_cells -filter "is_memory==1"] {
    set macro [$block findInst [get_full_name $cell]]
    set macro_gate_master [$db findMaster [dict get $macro_gate_masters [[$macro getMaster] getName]]]
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        set iterm [$macro findITerm [get_property $pin lib_pin_name]]
        set gate [[driver_of [$iterm getNet]] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "[get_full_name $pin] is not driven by a clock gate"
        }
        $gate swapMaster $macro_gate_master
        set box [$iterm getBBox]
        set macro_box [$macro getBBox]
        set halo [[$macro getHalo] xMin]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
            set gate_x [expr {[$macro_box xMin] - $halo - [$macro_gate_master getWidth]}]
        } else {
            set gate_x [expr {[$macro_box xMax] + $halo}]
        }
        $gate setLocation $gate_x $pin_y
        set clock_iterm [$gate findITerm CLK]
        lappend macro_gates [list $gate [[$clock_iterm getNet] getName]]
        $clock_iterm disconnect
    }
}
puts "SRAM clock gates beside their pins, off the tree: [llength $macro_gates]"

# clock gates next to their registers
# A gate that global placement left away from its registers is moved to their centre, so
# its branch of the tree stays short and balances with the rest.
set gate_distance 15
set gate_report [open $build_dir/reports/clock_gates.txt w]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -index 0 $macro_gates $inst] >= 0} {
        continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre [$iterm getInst]] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set target_x [expr {$xs / $count}]
    set target_y [expr {$ys / $count}]
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $target_x, $y - $target_y) / $dbu}]
    if {$distance > $gate_distance} {
        set box [$inst getBBox]
        $inst setLocation [expr {$target_x - [$box getDX] / 2}] [expr {$target_y - [$box getDY] / 2}]
        incr moved
    }
    puts $gate_report [format "%-60s %5d sinks %7.1f um from their centre" [$inst getName] $count $distance]
}
close $gate_report
puts "clock gates moved to their registers: $moved"
detailed_placement

# the trees
# LVT cells throughout, sized from the slow corner. The slew aim of 70 ps keeps every pin of
# the tree under the constraints' 85 ps at SS once the SRAM gates hang on it and the wires are
# routed; with 75 the 1250 grade's tree reached 87 ps at global route.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -max_slew 70 -max_skew 35 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Leaves are nets that drive scan flip-flops straight from a buffer of the ungated tree.
proc ungated_leaves {clock_net_name} {
    set leaves {}
    set visit [list [$::block findNet $clock_net_name]]
    while {[llength $visit]} {
        set net [lindex $visit 0]
        set visit [lrange $visit 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match SDF* [$master getName]]} {
                incr registers
            } elseif {[$master getType] eq "CORE" && [regexp {^(BUF|CKINV|INV)} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend visit [$out getNet]
                    }
                }
            }
        }
        set driver [driver_of $net]
        if {$registers && $driver ne ""} {
            lappend leaves [list $net {*}[centre [$driver getInst]]]
        }
    }
    return $leaves
}

# Each SRAM clock gate is fed from the net that drives the register leaf nearest to it, so
# the macro is clocked at the depth of the registers, through a buffer of its own beside the
# leaf's buffer: that buffer stands in for a leaf buffer and drives the wire to the gate. Hung
# on that net directly, the gates slowed its edges to 97 ps at SS (the 1250 grade's first tree).
set macro_clock_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set index 0
set fed_nets {}
set leaves_of [dict create]
foreach entry $macro_gates {
    lassign $entry gate net_name
    if {![dict exists $leaves_of $net_name]} {
        dict set leaves_of $net_name [ungated_leaves $net_name]
    }
    lassign [centre $gate] x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_of $net_name] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_driver [[driver_of $best] getInst]
    set parent [[lindex [lmap iterm [$leaf_driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    set buffer [odb::dbInst_create $block $macro_clock_buffer macro_clock_buffer_$index]
    set feed [odb::dbNet_create $block macro_clock_feed_$index]
    $feed setSigType CLOCK
    lassign [centre $leaf_driver] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $feed
    [$gate findITerm CLK] connect $feed
    incr index
    lappend fed_nets $parent
    puts [format "%s: fed from %s through %s, %.1f um from its leaf" [$gate getName] [$parent getName] [$buffer getName] \
        [expr {$best_distance / double($dbu)}]]
}

# The tree sized those nets for their own leaves: with two gate buffers more and their wire, the
# 1250 grade's first such trees reached 88 to 94 ps at SS on them. Their drivers take the root's
# cell, which keeps every pin of the net under the limit of the constraints.
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
foreach net [lsort -unique $fed_nets] {
    set driver [[driver_of $net] getInst]
    if {[[$driver getMaster] getName] ne [$root_master getName]} {
        puts "[$net getName]: driver [$driver getName] [[$driver getMaster] getName] -> [$root_master getName]"
        $driver swapMaster $root_master
    }
}
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

set report $build_dir/reports/cts_timing.rpt
set out [open $report w]
puts $out "before repair: setup [worst_slack -max -scene ss] hold ss [worst_slack -min -scene ss] ff [worst_slack -min -scene ff]"
close $out

# repair
repair_design
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
global_connect

# reports at both corners
estimate_parasitics -placement
set out [open $report a]
puts $out "after repair: setup [worst_slack -max -scene ss] hold ss [worst_slack -min -scene ss] ff [worst_slack -min -scene ff]"
foreach corner $timing_corners {
    puts $out "mean core_clk arrival at $corner: [mean_clock_arrival core_clk $corner]"
    puts $out "mean reg_clk arrival at $corner: [mean_clock_arrival reg_clk $corner]"
}
close $out
report_clock_skew >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_design_area >> $report

write_verilog $build_dir/cts.v
save_checkpoint cts
