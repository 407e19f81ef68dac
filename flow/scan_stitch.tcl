source flow/setup.tcl
open_design place
source_hook scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a port is the one kind of pin without an instance
proc is_port {object} {
    return [catch {$object getInst}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

# Walks back from a pin through buffers, inverters and clock gates to a port or to the
# first other cell, and returns that port or output pin.
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || [is_port $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set input [single_input $inst]
        if {$input eq ""} {
            return $driver
        }
        set net [$input getNet]
    }
    return ""
}

proc port_name {object} {
    if {$object ne "" && [is_port $object]} {
        return [$object getName]
    }
    return ""
}

# scan flip-flops by clock port
set domains [dict create core_clk {} reg_clk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [port_name [source_of [$inst findITerm CLK]]]
    if {![dict exists $domains $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
    dict set clock_of $inst $clock
}

# The first stage of a synchronizer (a stage[0] register of sync_cell or reset_sync fed
# from a port or from the other clock) is followed by its second stage in the chain, so it
# never ends a chain and drives nothing else.
set next_stage [dict create]
foreach inst [dict keys $clock_of] {
    if {![regexp {stage\\?\[0\\?\]} [$inst getName]]} {
        continue
    }
    set source [source_of [$inst findITerm D]]
    if {$source eq ""} {
        continue
    }
    if {![is_port $source]} {
        set source_inst [$source getInst]
        if {![dict exists $clock_of $source_inst] || [dict get $clock_of $source_inst] eq [dict get $clock_of $inst]} {
            continue
        }
    }
    set loads {}
    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL"} {
        set follow "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[dict exists $clock_of $load] && [[$iterm getMTerm] getName] eq "D"} {
                lappend loads $load
            } elseif {[single_input $load] ne "" && [output_of $load] ne ""} {
                set follow [[output_of $load] getNet]
            }
        }
        set net $follow
    }
    if {[llength $loads] == 1} {
        dict set next_stage $inst [lindex $loads 0]
    }
}
puts "synchronizer first stages: [dict size $next_stage]"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a strip and down the east half, so both ends of a chain lie at the
# south edge beside its pins.
proc strip_order {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
    set half [expr {([llength $by_x] + 1) / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# A stage pair split between two strips is joined in the strip of the first stage.
proc keep_stages_together {order} {
    set seconds [dict values $::next_stage]
    set result {}
    foreach inst $order {
        if {$inst in $seconds} {
            continue
        }
        lappend result $inst
        if {[dict exists $::next_stage $inst]} {
            lappend result [dict get $::next_stage $inst]
        }
    }
    return $result
}

# chains 0 to 10: the core flip-flops in eleven strips of equal count from west to east
set core_chains 11
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains core_clk] {list $inst {*}[centre $inst]}]]
set total [llength $core_flops]
set chains {}
for {set k 0} {$k < $core_chains} {incr k} {
    set first [expr {$k * $total / $core_chains}]
    set last [expr {($k + 1) * $total / $core_chains - 1}]
    lappend chains [keep_stages_together [strip_order [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]]]
}
lappend chains [keep_stages_together [strip_order [dict get $domains reg_clk]]]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc drive_output {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        set driver [driver_of $old]
        if {$driver ne "" && ![is_port $driver] && [single_input [$driver getInst]] ne ""} {
            set input [single_input [$driver getInst]]
            $input disconnect
            $input connect $net
            return
        }
        $bterm disconnect
    }
    $bterm connect $net
}

# The last flop of a chain is mostly a data register without reset, so scan_out is gated
# with scan_en to read 0 in functional mode instead of an unknown after reset.
set scan_enable [port_net scan_en]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

set report [open $build_dir/reports/scan_chains.txt w]
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set previous [port_net scan_in\[$k\]]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$k]
    set gated [odb::dbNet_create $block scan_out_gate_${k}_net]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    lassign [centre [lindex $chain end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    drive_output scan_out\[$k\] $gated
    puts $report [format "chain %2d %-8s %5d flops" $k [dict get $clock_of [lindex $chain 0]] [llength $chain]]
}
close $report

# ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

# scan_en tree, unless placement has built one: a buffer for every tile of about 32
# enables, and a second level for every 16 of those, each at the centre of its loads
proc buffer_group {loads master name driver_net} {
    set xs 0
    set ys 0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        incr xs $x
        incr ys $y
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$xs / [llength $loads] - $width / 2}] [expr {$ys / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

proc tiles {iterms size} {
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm {*}[centre [$iterm getInst]]}]]
    set columns [expr {max(1, int(sqrt([llength $sorted] / double($size))))}]
    set groups {}
    set per_column [expr {([llength $sorted] + $columns - 1) / $columns}]
    for {set c 0} {$c < $columns} {incr c} {
        set column [lsort -integer -index 2 [lrange $sorted [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
        for {set i 0} {$i < [llength $column]} {incr i $size} {
            lappend groups [lmap entry [lrange $column $i [expr {$i + $size - 1}]] {lindex $entry 0}]
        }
    }
    return $groups
}

set enables [lsearch -all -inline -not -exact [lmap iterm [$scan_enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
if {[llength $enables] > 32} {
    set leaf_inputs {}
    set index 0
    foreach group [tiles $enables 32] {
        lappend leaf_inputs [buffer_group $group BUFx4f_ASAP7_75t_L scan_en_leaf_$index $scan_enable]
        incr index
    }
    set index 0
    foreach group [tiles $leaf_inputs 16] {
        buffer_group $group BUFx12f_ASAP7_75t_L scan_en_trunk_$index $scan_enable
        incr index
    }
    puts "scan enable buffers: [llength $leaf_inputs] leaves"
}

global_connect
write_verilog $build_dir/scan_stitch.v
save_checkpoint scan_stitch
