set timing_corners {ss ff}
set ::clock_tree_built 1
source flow/setup.tcl
open_design start
source_hook functional_eco

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules
set report $build_dir/reports/functional_eco.rpt
file mkdir $build_dir/reports
set out [open $report w]

proc slacks {} {
    return [format "setup %.1f ps, hold ss %.1f ps, hold ff %.1f ps" [worst_slack -max -scene ss] \
        [worst_slack -min -scene ss] [worst_slack -min -scene ff]]
}

proc pin_list {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }]]
}

# start state: pins of every net, place and status of every cell
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [pin_list $net]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}
extract_parasitics -for_timing -ext_model_file $rules
puts $out "1.0 layout: [slacks]"
set setup_start [worst_slack -max -scene ss]
set hold_start [worst_slack -min]

# the same layer capacities as the global route of 1.0
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0.1
global_route -start_incremental

# registers by their RTL names, without the suffix that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "functional ECO: no register $name in the start database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "functional ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc stored {name} {
    return [pin_net [register $name] QN]
}

# new cells and nets
set new_cells {}

# a net and a cell must not share a name in the netlist
proc new_net {name} {
    return [odb::dbNet_create $::block eco_${name}_net]
}

proc add_cell {master name connections} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "functional ECO: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc gate {master name output args} {
    set net [new_net $name]
    add_cell $master eco_$name [list {*}$args $output $net]
    return $net
}

# the next state of a register is ANDed with a new term, ahead of its D pin
proc and_at_d {name term {master AND2x2_ASAP7_75t_L}} {
    set inst [register $name]
    set d [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    set next [gate $master ${label}_next Y A $d B $term]
    [$inst findITerm D] connect $next
}

proc or_at_d {name term1 term2} {
    set inst [register $name]
    set d [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    set next [gate AO21x1_ASAP7_75t_L ${label}_next Y A1 $term1 A2 $term2 B $d]
    [$inst findITerm D] connect $next
}

# coefficient bus: the input buffer of coef_ready gives its value inside the block
set ready_loads [[[$block findBTerm coef_ready] getNet] getITerms]
if {[llength $ready_loads] != 1 || ![string match BUF* [[[[lindex $ready_loads 0] getInst] getMaster] getName]]} {
    error "functional ECO: coef_ready does not enter through one buffer"
}
set coef_ready [pin_net [[lindex $ready_loads 0] getInst] Y]

# The output registers of the coefficient port drive its pins too. The patch reads each
# through one cell placed beside the register, so that the register's net keeps nearly
# its 1.0 load and the pins' clock-to-output arcs stay those of 1.0.
set taps {}
proc port_tap {name master} {
    set label [regsub -all {[^A-Za-z0-9]+} [lindex [split $name .] end] _]
    set net [gate $master ${label}_tap Y A [stored $name]]
    lappend ::taps [list [lindex $::new_cells end] [register $name]]
    return $net
}

# abandon: the offered set has waited past the stall limit and its job type is disabled
set coef_job_n [port_tap u_solver.coef_port.coef_job BUFx2_ASAP7_75t_L]
set coef_job [gate INVx1_ASAP7_75t_L coef_job Y A $coef_job_n]
set disabled [gate AO22x1_ASAP7_75t_L job_disabled Y A1 $coef_job A2 [stored {u_reg_file.enable[1]}] \
    B1 $coef_job_n B2 [stored {u_reg_file.enable[0]}]]
set stalled [gate NOR3x1_ASAP7_75t_L output_stalled Y A [stored u_job_arbiter.output_stalled] \
    B [stored u_job_arbiter.output_waiting] C [port_tap u_solver.coef_port.coef_valid BUFx2_ASAP7_75t_L]]
set keep [gate NAND2x1_ASAP7_75t_L output_keep Y A $stalled B $disabled]
set abandon [gate AND2x2_ASAP7_75t_L output_abandon Y A $stalled B $disabled]

# The port stops offering and the solver ends the solve. The next state of these registers
# depends on coef_ready, so their AND is SLVT to keep the pin's setup arc close to 1.0.
foreach name {u_solver.coef_port.coef_valid u_solver.coef_port.sending
              {u_solver.sequencer.state[0]} {u_solver.sequencer.state[1]}
              {u_solver.sequencer.state[2]} {u_solver.sequencer.state[3]}
              u_solver.solve_busy u_solver.solve_output_started} {
    and_at_d $name $keep AND2x2_ASAP7_75t_SL
}

# an abandon is recorded unless the last coefficient is taken in the same cycle
set coef_last [port_tap u_solver.coef_port.coef_last INVx1_ASAP7_75t_L]
set not_complete [gate NAND2x1_ASAP7_75t_L set_not_complete Y A $coef_ready B $coef_last]
set event(0) [gate AND3x1_ASAP7_75t_L abandon_event_0 Y A $abandon B $not_complete C $coef_job_n]
set event(1) [gate AND3x1_ASAP7_75t_L abandon_event_1 Y A $abandon B $not_complete C $coef_job]

# register port access to ABANDONED at 0x00D
set address [lmap bit {0 1 2 3 4 5 6 7 8 9} {stored "u_reg_bridge.access_address\[$bit\]"}]
set ones [gate NOR3x1_ASAP7_75t_L address_ones Y A [lindex $address 0] B [lindex $address 2] C [lindex $address 3]]
set zeros_low [gate AND4x1_ASAP7_75t_L address_zeros_low Y A [lindex $address 1] B [lindex $address 4] \
    C [lindex $address 5] D [lindex $address 6]]
set zeros_high [gate AND4x1_ASAP7_75t_L address_zeros_high Y A [lindex $address 7] B [lindex $address 8] \
    C [lindex $address 9] D $ones]
set selected [gate AND2x2_ASAP7_75t_L abandoned_selected Y A $zeros_low B $zeros_high]
set valid [gate INVx1_ASAP7_75t_L access_valid Y A [stored u_reg_bridge.access_valid]]
set valid_write [gate NOR2x1_ASAP7_75t_L access_valid_write Y A [stored u_reg_bridge.access_valid] \
    B [stored u_reg_bridge.access_write]]
set no_write [gate NAND2x1_ASAP7_75t_L abandoned_no_write Y A $valid_write B $selected]
set read [gate AND3x1_ASAP7_75t_L abandoned_read Y A $valid B [stored u_reg_bridge.access_write] C $selected]
set no_access [gate NAND2x1_ASAP7_75t_L abandoned_no_access Y A $valid B $selected]

# the reset select of the core domain gives reset_n ahead of its buffer tree
set reset_n [pin_net [$block findInst u_core_reset.u_select] Y]

# flags: a scan flip-flop each, clocked and scan-enabled like the saturation flags
set flag_clock [pin_net [register {u_reg_file.saturation[0]}] CLK]
set flag_scan_enable [pin_net [register {u_reg_file.saturation[0]}] SE]
foreach bit {0 1} {
    set flag_stored($bit) [new_net abandoned_${bit}_stored]
    set clear [gate NOR2x1_ASAP7_75t_L abandoned_${bit}_clear Y A $no_write \
        B [stored "u_reg_bridge.access_write_data\[$bit\]"]]
    set held [gate NOR2x1_ASAP7_75t_L abandoned_${bit}_held Y A $flag_stored($bit) B $clear]
    set next [gate OA21x2_ASAP7_75t_L abandoned_${bit}_next Y A1 $event($bit) A2 $held B $reset_n]
    set flag($bit) [add_cell SDFHx1_ASAP7_75t_L "u_reg_file.abandoned\\\[$bit\\\]\$_SDFF_PP0_" \
        [list CLK $flag_clock D $next SE $flag_scan_enable QN $flag_stored($bit)]]
    set value($bit) [gate INVx1_ASAP7_75t_L abandoned_${bit}_value Y A $flag_stored($bit)]
}

# read data and error of the register port
or_at_d {u_reg_file.access_read_data[0]} $read $value(0)
or_at_d {u_reg_file.access_read_data[1]} $read $value(1)
and_at_d u_reg_file.access_error $no_access

puts $out "cells of the patch: [llength $new_cells]"
set added_cells $new_cells
global_connect

# target of a new cell: the mean place of the start cells on its nets, else of the new cells
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

proc mean_place {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set pending $new_cells
for {set pass 0} {$pass < 4 && [llength $pending]} {incr pass} {
    set still {}
    foreach inst $pending {
        set placed {}
        foreach other [neighbours $inst] {
            if {[$other getPlacementStatus] ne "NONE"} {
                lappend placed $other
            }
        }
        if {[llength $placed] == 0} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}[mean_place $placed]
        $inst setPlacementStatus PLACED
    }
    set pending $still
}
if {[llength $pending]} {
    error "functional ECO: no place found for [lmap inst $pending {$inst getName}]"
}

# The event of a flag starts at the coef_ready pin, whose budget leaves about 470 ps inside
# the block, so each flag and its set logic go beside its event gate at the coefficient
# port. The long wires are then those to the register file, which start at registers.
foreach bit {0 1} {
    set event_place [[$block findInst eco_abandon_event_$bit] getLocation]
    foreach inst [list $flag($bit) [$block findInst eco_abandoned_${bit}_next] [$block findInst eco_abandoned_${bit}_held]] {
        $inst setLocation {*}$event_place
    }
}

# the taps of the port registers go beside their register
foreach tap $taps {
    lassign $tap inst source
    $inst setLocation {*}[$source getLocation]
}

# Each new cell takes the run of fill cells nearest its target that is wide enough, in its
# own row or the rows above and below. Only those fill cells are taken out.
proc index_fill {} {
    set ::fill_by_row [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::fill_masters} {
            lassign [$inst getLocation] x y
            dict lappend ::fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
        }
    }
    dict for {y fills} $::fill_by_row {
        dict set ::fill_by_row $y [lsort -integer -index 0 $fills]
    }
}

index_fill
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_removed {}

proc take_fill {inst} {
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set base [expr {$target_y / $::row_height * $::row_height}]
    set best {}
    foreach offset {0 1 -1 2 -2 3 -3} {
        set y [expr {$base + $offset * $::row_height}]
        if {![dict exists $::fill_by_row $y]} {
            continue
        }
        set fills [dict get $::fill_by_row $y]
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            set left [lindex $fills $first 0]
            set right [lindex $fills $first 1]
            set last $first
            while {$right - $left < $width && $last + 1 < $count && [lindex $fills [expr {$last + 1}] 0] == $right} {
                incr last
                set right [lindex $fills $last 1]
            }
            if {$right - $left < $width} {
                continue
            }
            set cost [expr {abs($left + $width / 2 - $target_x) + abs($y - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $y $first $last $left]
            }
        }
        if {$best ne "" && [lindex $best 0] < abs($offset) * $::row_height + 5 * $::dbu} {
            break
        }
    }
    if {$best eq ""} {
        error "functional ECO: no fill run for [$inst getName]"
    }
    lassign $best cost y first last left
    set fills [dict get $::fill_by_row $y]
    foreach fill [lrange $fills $first $last] {
        lappend ::fill_removed [[lindex $fill 2] getName]
        odb::dbInst_destroy [lindex $fill 2]
    }
    dict set ::fill_by_row $y [lreplace $fills $first $last]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
    take_fill $inst
}

# only the new cells are legalized; every start cell is locked where it stands
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
        puts "moved: $name"
        incr moved
    }
}
puts $out "start cells moved: $moved"
if {$moved} {
    error "functional ECO: $moved start cells moved"
}

proc distance {inst1 inst2} {
    lassign [$inst1 getLocation] x1 y1
    lassign [$inst2 getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The flags take reset_n from the net of the core reset tree nearest to their set gates,
# among the nets an even number of inverters below the reset select. A load on the root
# would slow every reset path of the block, which cost the shift mode 30 ps.
set reset_nets [list [list $reset_n 0]]
set even_nets {}
while {[llength $reset_nets]} {
    lassign [lindex $reset_nets end] net inverted
    set reset_nets [lrange $reset_nets 0 end-1]
    if {!$inverted} {
        lappend even_nets $net
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
            lappend reset_nets [list [pin_net [$iterm getInst] Y] [expr {$inverted ^ [string match INV* $master]}]]
        }
    }
}
foreach bit {0 1} {
    set next_gate [$block findInst eco_abandoned_${bit}_next]
    set best ""
    foreach net $even_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set cost [distance [$iterm getInst] $next_gate]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $net]
                }
            }
        }
    }
    [$next_gate findITerm B] disconnect
    [$next_gate findITerm B] connect [lindex $best 1]
    puts $out "flag $bit: reset_n from [[lindex $best 1] getName], [expr {double([lindex $best 0]) / $dbu}] um from its driver"
}

# scan: the two flags join the end of the nearest chain of the core clock, ahead of its
# scan_out gate. The last flip-flop's output is also a functional net, so a buffer beside
# that flip-flop takes the chain to the flags and keeps the long wire off the functional net.
proc clock_port {net} {
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set domain [clock_port [pin_net $flag(0) CLK]]
set best ""
foreach gate [$block getInsts] {
    if {![string match scan_out_gate_* [$gate getName]]} {
        continue
    }
    set end_net [pin_net $gate A]
    set last ""
    foreach iterm [$end_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set last [$iterm getInst]
        }
    }
    if {$last eq "" || ![[$last getMaster] isSequential] || [clock_port [pin_net $last CLK]] ne $domain} {
        continue
    }
    set cost [distance $last $flag(0)]
    if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $gate $end_net $last]
    }
}
if {$best eq ""} {
    error "functional ECO: no scan chain of $domain for the flags"
}
lassign $best cost gate end_net last
set new_cells {}
set chain_link [gate BUFx2_ASAP7_75t_L abandoned_scan_in Y A $end_net]
lassign [$last getLocation] x y
[lindex $new_cells 0] setLocation $x $y
take_fill [lindex $new_cells 0]
lappend added_cells {*}$new_cells
[$flag(0) findITerm SI] connect $chain_link
[$flag(1) findITerm SI] connect $flag_stored(0)
[$gate findITerm A] disconnect
[$gate findITerm A] connect $flag_stored(1)
puts $out "flags: at the end of the chain of [$gate getName], [expr {double($cost) / $dbu}] um from its last flip-flop [$last getName]"
check_placement -verbose

write_verilog -remove_cells $fill_masters $build_dir/functional_eco_placed.v

# nets whose pins changed or moved lose their wires and are routed again
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_list $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts $out "nets routed again: [llength $rerouted]"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/functional_eco_drc.rpt -top_routing_layer M6 -verbose 1
global_connect

extract_parasitics -for_timing -ext_model_file $rules
puts $out "after the patch: [slacks]"

# A repair round runs only where the patch left the block worse than 1.0 by more than the
# 1 ps that rerouted neighbours can move a path, and brings every endpoint back to the worst
# slack of 1.0. The start cells and the patch stay as they are, so repair can only add
# buffers, which take fill like the patch.
set tolerance 1
if {[worst_slack -max -scene ss] < $setup_start - $tolerance || [worst_slack -min] < $hold_start - $tolerance} {
    set locked {}
    set kept {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_masters} {
            continue
        }
        lappend kept [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set kept [get_cells $kept]
    set_dont_touch $kept
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [pin_list $net]
    }
    global_route -start_incremental
    set frozen_options {-skip_cell_moves -skip_placing_again -skip_size_down -skip_pin_swap -skip_gate_cloning -skip_remap}
    repair_timing -setup -setup_margin [expr {max(0, $setup_start)}] {*}$frozen_options
    repair_timing -hold -hold_margin [expr {max(0, $hold_start)}] {*}$frozen_options
    index_fill
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added_cells $inst] < 0} {
            take_fill $inst
            lappend added_cells $inst
            puts $out "repair: [$inst getName] ([[$inst getMaster] getName])"
        }
    }
    unset_dont_touch $kept
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] eq [pin_list $net])} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {$name ni $rerouted} {
            lappend rerouted $name
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/functional_eco_drc.rpt -top_routing_layer M6 -verbose 1
    global_connect
    extract_parasitics -for_timing -ext_model_file $rules
    puts $out "after the repair: [slacks]"
    puts $out "nets routed again, with the repair: [llength $rerouted]"
}
save_checkpoint functional_eco

# the gaps left beside the new cells are filled again
filler_placement -prefix ECO_FILLER_ $fill_masters
check_placement -verbose
global_connect
puts $out "cells added: [llength $added_cells]"
puts $out "fill cells taken out: [llength $fill_removed]"
puts $out "fill cells added: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO_FILLER_*]]"

extract_parasitics -for_timing -ext_model_file $rules
puts $out "filled: [slacks]"
close $out
set eco_cells [get_cells {eco_* u_reg_file.abandoned*}]
report_checks -path_delay max -scene ss -through $eco_cells -fields {slew cap fanout} >> $report
report_checks -path_delay min -scene ff -through $eco_cells >> $report
report_checks -path_delay max -scene ss -from [get_ports coef_ready] -group_path_count 3 -fields {slew cap fanout} >> $report
save_checkpoint fill
