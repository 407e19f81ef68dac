if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set checked $::env(CHECK_DEF)
set floorplan_style row
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne ""} {
    set floorplan_style $::env(FLOORPLAN)
}
set capture_macro fakeram_256x64
if {[info exists ::env(CAPTURE_MACRO)] && $::env(CAPTURE_MACRO) ne ""} {
    set capture_macro $::env(CAPTURE_MACRO)
}
set rules {utilization macros keepouts pins layers trunk grid chains}
if {[info exists ::env(CHECK_RULES)]} {
    set rules $::env(CHECK_RULES)
}

# Both capture RAMs are read, so that a layout with the other configuration's RAMs is read and
# refused by the macro rule.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $checked

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set failures {}
proc fail {rule message} {
    lappend ::failures "$rule: $message"
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {box {grow 0}} {
    return [list [expr {[um [$box xMin]] - $grow}] [expr {[um [$box yMin]] - $grow}] \
        [expr {[um [$box xMax]] + $grow}] [expr {[um [$box yMax]] + $grow}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Starting utilization is read from the floorplan stage: synthesized cells and macros over
# the core, taps left out.
proc check_utilization {} {
    set floorplan $::checked
    if {[info exists ::env(FLOORPLAN_DEF)]} {
        set floorplan $::env(FLOORPLAN_DEF)
    } elseif {[file exists [file join [file dirname $::checked] floorplan.def]]} {
        set floorplan [file join [file dirname $::checked] floorplan.def]
    }
    set text [read [open $floorplan]]
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
    regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x1 y1 x2 y2
    set width [expr {($x2 - $x1) / double($units)}]
    set height [expr {($y2 - $y1) / double($units)}]
    set area 0.0
    set first [string first "\nCOMPONENTS " $text]
    set components [string range $text $first [string first "\nEND COMPONENTS" $text $first]]
    foreach line [split $components \n] {
        if {[lindex $line 0] ne "-"} {
            continue
        }
        set master [lindex $line 2]
        set cell [$::db findMaster $master]
        if {$cell eq "NULL"} {
            fail utilization "unknown master $master in $floorplan"
            continue
        }
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    }
    set utilization [expr {100.0 * $area / ($width * $height)}]
    puts [format "utilization %.1f%% at the floorplan (%s), outline %.2f x %.2f um" \
        $utilization [file tail $floorplan] $width $height]
    set target [dict get {row 46.0 compact 60.0} $::floorplan_style]
    if {abs($utilization - $target) > 1.0} {
        fail utilization [format "starting utilization %.1f%%, target %.0f%%" $utilization $target]
    }
    if {abs($width / $height - 1.5) > 0.01} {
        fail utilization [format "outline %.2f x %.2f um is not 1.5:1" $width $height]
    }
}

# the side of a macro that carries its signal pins, after orientation
proc pin_side {inst} {
    set master [$inst getMaster]
    set sum 0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
                incr count
            }
        }
    }
    set west [expr {$sum / double($count) < [$master getWidth] / 2.0}]
    if {[$inst getOrient] in {MY R180}} {
        set west [expr {!$west}]
    }
    return [expr {$west ? "west" : "east"}]
}

proc check_macros {} {
    set rams {}
    set banks {}
    foreach inst $::macros {
        set name [$inst getName]
        set box [box_of [$inst getBBox]]
        if {[$inst getOrient] ni {R0 MY}} {
            fail macros "$name is [$inst getOrient]; only R0 and MY keep its pins on a vertical edge"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail macros "$name is [$inst getPlacementStatus], not fixed"
        }
        lassign $box x1 y1 x2 y2
        if {$x1 < 0 || $y1 < 0 || $x2 > $::die_width || $y2 > $::die_height} {
            fail macros "$name lies outside the die"
        }
        foreach other $::macros {
            if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} {
                fail macros "$name overlaps [$other getName]"
            }
        }

        # the channel in front of the pins
        set reach [expr {[pin_side $inst] eq "west" ? $x1 : $::die_width - $x2}]
        foreach other $::macros {
            lassign [box_of [$other getBBox]] ox1 oy1 ox2 oy2
            if {$other eq $inst || $oy2 <= $y1 || $oy1 >= $y2} {
                continue
            }
            if {[pin_side $inst] eq "west" && $ox2 <= $x1} {
                set reach [expr {min($reach, $x1 - $ox2)}]
            } elseif {[pin_side $inst] eq "east" && $ox1 >= $x2} {
                set reach [expr {min($reach, $ox1 - $x2)}]
            }
        }
        if {$reach < 5.0} {
            fail macros [format "%s has a pin channel of %.2f um, under 5 um" $name $reach]
        }

        set master [[$inst getMaster] getName]
        if {$master eq $::capture_macro} {
            lappend rams $inst
        } elseif {$master eq "fakeregfile_128x64"} {
            lappend banks $inst
        } else {
            fail macros "$name is a $master, which the configuration does not use"
        }
    }

    if {$::capture_macro eq "fakeram_256x128"} {
        check_capture_level $rams
    } elseif {[llength $rams] != 4} {
        fail macros "[llength $rams] capture RAMs, expected 4"
    } else {
        set west_column 0
        foreach inst $rams {
            if {[$inst getOrient] eq "MY" && [[$inst getBBox] xMin] == [$::die xMin]} {
                incr west_column
            } elseif {[$inst getOrient] ne "R0"} {
                fail macros "[$inst getName] is neither in the west column (MY) nor in the east one (R0)"
            }
        }
        if {$west_column != 2} {
            fail macros "$west_column capture RAMs stand flush with the west edge as MY, expected 2"
        }
    }

    if {[llength $banks] < 4 || [llength $banks] > 6} {
        fail macros "[llength $banks] lane banks, expected 4 to 6"
    } else {
        set row [lsort -real -index 1 [lmap inst $banks {concat [$inst getOrient] [box_of [$inst getBBox]]}]]
        for {set i 1} {$i < [llength $row]} {incr i} {
            lassign [lindex $row [expr {$i - 1}]] porient px1 py1 px2
            lassign [lindex $row $i] orient x1 y1
            if {abs($y1 - $py1) > 0.001} {
                fail macros "the lane banks are not in one row"
            }
            if {$::floorplan_style eq "row" && abs($x1 - $px1 - 15.0) > 0.01} {
                fail macros [format "lane bank pitch %.3f um, expected 15" [expr {$x1 - $px1}]]
            }
            if {$::floorplan_style eq "compact"} {
                # back-to-back pairs, R0 then MY, with a gap of rows between pairs
                if {$i % 2 == 1 && ($porient ne "R0" || $orient ne "MY" || abs($x1 - $px2) > 0.001)} {
                    fail macros [format "lane banks at %.3f and %.3f um are not a back-to-back pair" $px1 $x1]
                }
                if {$i % 2 == 0 && $x1 - $px2 < 14.0} {
                    fail macros [format "a %.2f um gap between bank pairs at %.3f um, under 14 um" [expr {$x1 - $px2}] $px2]
                }
            }
        }
        lassign [lindex $row 0] orient x1 y1
        if {$::floorplan_style eq "row" && (abs($x1 - 81.864) > 0.0005 || abs($y1 - 45.36) > 0.0005)} {
            fail macros [format "the bank row starts at %.3f, %.3f um, expected 81.864, 45.360 um" $x1 $y1]
        }
    }
}

# One level of two 256x128 RAMs, at the place of the row floorplan's two columns: the west RAM
# flush with the west edge as MY, the east one R0 at the east column's x (a 16.72 um RAM and
# the 20.216 um channel), so both face the channel with their pins. Both stand at the bottom
# that centres the level on whole 2.16 um steps.
proc check_capture_level {rams} {
    if {[llength $rams] != 2} {
        fail macros "[llength $rams] capture RAMs ($::capture_macro), expected 2"
        return
    }
    set east_columns {row 36.936}
    if {![dict exists $east_columns $::floorplan_style]} {
        fail macros "the $::floorplan_style floorplan has no place for the capture RAMs $::capture_macro"
        return
    }
    set east_column [dict get $east_columns $::floorplan_style]
    set height [um [[[lindex $rams 0] getMaster] getHeight]]
    set bottom [expr {round(($::die_height - $height) / 2 / 2.16) * 2.16}]
    set rams [lsort -real -index 1 [lmap inst $rams {concat [list $inst] [box_of [$inst getBBox]]}]]
    foreach ram $rams side {west east} orient {MY R0} x [list 0.0 $east_column] facing {east west} {
        lassign $ram inst x1 y1
        set name [$inst getName]
        if {[$inst getOrient] ne $orient || abs($x1 - $x) > 0.0005} {
            fail macros [format "%s is %s at x = %.3f um, expected %s at %.3f um in the %s column" \
                $name [$inst getOrient] $x1 $orient $x $side]
        } elseif {[pin_side $inst] ne $facing} {
            fail macros "$name has its pins to the [pin_side $inst], away from the capture channel"
        }
        if {abs($y1 - $bottom) > 0.0005} {
            fail macros [format "%s stands at y = %.3f um, expected %.3f um" $name $y1 $bottom]
        }
    }
}

# Halos of 2 um round every macro, and no rows in a gap under 14 um beside a macro. A strip
# between a macro and the south or north edge holds rows that run on past the macro, with
# their taps, so it is left out.
proc check_keepouts {} {
    set keepouts {}
    foreach inst $::macros {
        lappend keepouts [list [$inst getName] [box_of [$inst getBBox] 2.0]]
    }
    foreach a $::macros {
        lassign [box_of [$a getBBox]] ax1 ay1 ax2 ay2
        set strips [list [list x 0 $ay1 $ax1 $ay2] [list x $ax2 $ay1 $::die_width $ay2]]
        foreach b $::macros {
            lassign [box_of [$b getBBox]] bx1 by1 bx2 by2
            if {$bx1 >= $ax2 && $by1 < $ay2 && $by2 > $ay1} {
                lappend strips [list x $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
            }
            if {$by1 >= $ay2 && $bx1 < $ax2 && $bx2 > $ax1} {
                lappend strips [list y [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
            }
        }
        foreach strip $strips {
            set box [lassign $strip axis]
            lassign $box x1 y1 x2 y2
            set gap [expr {$axis eq "x" ? $x2 - $x1 : $y2 - $y1}]
            if {$gap <= 0.001 || $gap >= 14.0} {
                continue
            }
            set inner [list [expr {$x1 + 0.001}] [expr {$y1 + 0.001}] [expr {$x2 - 0.001}] [expr {$y2 - 0.001}]]
            set free 1
            foreach other $::macros {
                if {[overlaps $inner [box_of [$other getBBox]]]} {
                    set free 0
                }
            }
            if {$free} {
                lappend keepouts [list "a [format %.2f $gap] um gap beside [$a getName]" $box]
            }
        }
    }
    foreach row [$::block getRows] {
        set box [box_of [$row getBBox]]
        foreach keepout $keepouts {
            if {[overlaps $box [lindex $keepout 1]]} {
                fail keepouts "row [$row getName] enters [lindex $keepout 0]"
            }
        }
    }

    # the term-bus band south of the bank row, a soft placement blockage
    if {$::floorplan_style eq "row"} {
        set band {75.224 23.36 167.224 43.36}
        set found 0
        foreach blockage [$::block getBlockages] {
            set box [box_of [$blockage getBBox]]
            if {[$blockage isSoft] && [tcl::mathfunc::max {*}[lmap a $box b $band {expr {abs($a - $b)}}]] < 0.0005} {
                set found 1
            }
        }
        if {!$found} {
            fail keepouts "no soft blockage over the term-bus band, x 75.224 to 167.224 um, y 23.36 to 43.36 um"
        }
    }
    foreach inst $::cells {
        if {![$inst isPlaced]} {
            continue
        }
        set box [box_of [$inst getBBox]]
        foreach keepout $keepouts {
            if {[overlaps $box [lindex $keepout 1]]} {
                fail keepouts "[$inst getName] lies in [lindex $keepout 0]"
            }
        }
    }
}

proc edge_of {bterm} {
    set box [box_of [$bterm getBBox]]
    lassign $box x1 y1 x2 y2
    if {$x1 <= 0.001} {
        return west
    }
    if {$x2 >= $::die_width - 0.001} {
        return east
    }
    if {$y1 <= 0.001} {
        return south
    }
    if {$y2 >= $::die_height - 0.001} {
        return north
    }
    return inside
}

proc check_pins {} {
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {[llength [$bterm getBPins]] == 0} {
            fail pins "$name has no pin"
            continue
        }
        switch -glob $name {
            cap_* {set side west}
            coef_* {set side east}
            reg_* {set side north}
            default {set side south}
        }
        set edge [edge_of $bterm]
        if {$edge ne $side} {
            fail pins "$name is on the $edge edge, expected $side"
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    fail pins "$name is on [[$box getTechLayer] getName], above M7"
                }
            }
        }
    }
    # The row floorplan places every signal pin at the layer, centre and size of the pin map.
    if {$::floorplan_style eq "row"} {
        set flow_dir flow
        if {[info exists ::env(FLOW_DIR)]} {
            set flow_dir $::env(FLOW_DIR)
        }
        set ::pin_map {}
        proc ::put_pin {name layer x y width height} {
            lappend ::pin_map [list $name $layer $x $y $width $height]
        }
        source $flow_dir/pin_map.tcl
        foreach pin $::pin_map {
            lassign $pin name layer x y width height
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
                continue
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            lassign [box_of $box] x1 y1 x2 y2
            set shift [expr {max(abs(($x1 + $x2) / 2 - $x), abs(($y1 + $y2) / 2 - $y))}]
            set size [expr {max(abs($x2 - $x1 - $width), abs($y2 - $y1 - $height))}]
            if {[[$box getTechLayer] getName] ne $layer || $shift > 0.0005 || $size > 0.0005} {
                fail pins [format "%s is a %.3f x %.3f um shape on %s at %.4f, %.4f um, the pin map's is %s x %s on %s at %s, %s" \
                    $name [expr {$x2 - $x1}] [expr {$y2 - $y1}] [[$box getTechLayer] getName] \
                    [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $width $height $layer $x $y]
            }
        }
        if {[llength $::pin_map] == 0} {
            fail pins "no pin in $flow_dir/pin_map.tcl"
        }
    }

    foreach {name edge low high} [list core_clk south 0.49 0.51 reg_clk north 0.25 0.75] {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail pins "no port $name"
            continue
        }
        lassign [box_of [$bterm getBBox]] x1 y1 x2 y2
        set share [expr {($x1 + $x2) / 2 / $::die_width}]
        if {$share < $low || $share > $high} {
            fail pins [format "%s at %.0f%% of the %s edge, expected %.0f%% to %.0f%%" \
                $name [expr {100 * $share}] $edge [expr {100 * $low}] [expr {100 * $high}]]
        }
    }
}

# Signal wires in the checked design, and every set_routing_layers of the flow, stop at M7.
proc check_layers {} {
    set flow_dir flow
    if {[info exists ::env(FLOW_DIR)]} {
        set flow_dir $::env(FLOW_DIR)
    }
    set settings 0
    foreach script [glob -nocomplain $flow_dir/*.tcl] {
        foreach line [split [read [open $script]] \n] {
            if {![regexp {^\s*set_routing_layers\s} $line]} {
                continue
            }
            incr settings
            foreach {-> layer} [regexp -all -inline {\-(?:signal|clock)\s+\S+-(\S+)} $line] {
                set tech_layer [[$::db getTech] findLayer $layer]
                if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > 7} {
                    fail layers "[file tail $script] routes up to $layer"
                }
            }
        }
    }
    if {$settings == 0} {
        fail layers "no set_routing_layers in $flow_dir"
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {[$layer getRoutingLevel] > 7} {
                    fail layers "[$net getName] is routed on [$layer getName]"
                }
            }
        }
    }
}

# an M7 blockage over every reserved track, x = 0.016 + 0.192 k um, across the die
proc check_trunk {} {
    set m7 [[$::db getTech] findLayer M7]
    set pitch [expr {round(0.192 * $::dbu)}]
    set width [$m7 getWidth]
    set covered [dict create]
    foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7 || [$box yMin] > [$::die yMin] || [$box yMax] < [$::die yMax]} {
            continue
        }
        for {set k [expr {int(ceil(double([$box xMin] - [$::die xMin]) / $pitch))}]} \
            {[$::die xMin] + $k * $pitch + $width <= [$box xMax]} {incr k} {
            dict set covered $k 1
        }
    }
    set missing 0
    for {set k 0} {$k * $pitch + $width <= [$::die dx]} {incr k} {
        if {![dict exists $covered $k]} {
            if {$missing < 5} {
                fail trunk [format "no M7 blockage over the reserved track at x = %.3f um" [expr {0.016 + 0.192 * $k}]]
            }
            incr missing
        }
    }
    if {$missing > 5} {
        fail trunk "[expr {$missing - 5}] more reserved tracks without a blockage"
    }
}

# Supply straps: M9 VDD at offset + k pitch, VSS 2.688 um east of each, 1.6 um wide, as many
# as fit inside the die, and M8 VDD at y = 5.805 + 10.8 k um, VSS 0.81 um above each, 0.1 um
# wide. The compact outline's M9 straps stand closer. Centres are compared in database units.
proc check_grid {} {
    lassign [dict get {row {7.488 3.344} compact {5.568 3.920}} $::floorplan_style] pitch offset
    set expected {M9 {} M8 {}}
    foreach {net first} [list VDD $offset VSS [expr {$offset + 2.688}]] {
        for {set k 0} {$first + $k * $pitch + 0.8 <= $::die_width + 0.0005} {incr k} {
            dict lappend expected M9 "$net [expr {round(($first + $k * $pitch) * $::dbu)}]"
        }
    }
    foreach {net first} {VDD 5.805 VSS 6.615} {
        for {set k 0} {$first + $k * 10.8 + 0.05 <= $::die_height + 0.0005} {incr k} {
            dict lappend expected M8 "$net [expr {round(($first + $k * 10.8) * $::dbu)}]"
        }
    }
    set found {M9 {} M8 {}}
    foreach name {VDD VSS} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            fail grid "no net $name"
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M9" && [$box dx] == round(1.6 * $::dbu)} {
                    dict lappend found M9 "$name [expr {([$box xMin] + [$box xMax]) / 2}]"
                } elseif {$layer eq "M8" && [$box dy] == round(0.1 * $::dbu)} {
                    dict lappend found M8 "$name [expr {([$box yMin] + [$box yMax]) / 2}]"
                }
            }
        }
    }
    foreach layer {M9 M8} {
        set want [lsort -dictionary -unique [dict get $expected $layer]]
        set have [lsort -dictionary -unique [dict get $found $layer]]
        set missing [lmap strap $want {if {$strap in $have} continue; format "%s %.3f" {*}[strap_um $strap]}]
        set others [lmap strap $have {if {$strap in $want} continue; format "%s %.3f" {*}[strap_um $strap]}]
        if {[llength $missing]} {
            fail grid "[llength $missing] of [llength $want] $layer straps missing: [join [lrange $missing 0 3] ", "]"
        }
        if {[llength $others]} {
            fail grid "[llength $others] $layer straps off the grid: [join [lrange $others 0 3] ", "]"
        }
    }
    puts "supply straps: [llength [lsort -unique [dict get $found M9]]] on M9, [llength [lsort -unique [dict get $found M8]]] on M8"
}

proc strap_um {strap} {
    lassign $strap net centre
    return [list $net [um $centre]]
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

# a port is the one kind of pin without an instance
proc is_port {object} {
    return [catch {$object getInst}]
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# back through buffers, inverters and clock gates to a port or another cell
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

proc clock_of {inst} {
    set source [source_of [$inst findITerm CLK]]
    if {$source ne "" && [is_port $source]} {
        return [$source getName]
    }
    return "none"
}

# an AND gate whose other input is scan_en holds scan_out low outside shift
proc scan_enable_gate {inst through} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $through} {
            set source [source_of $iterm]
            if {$source eq "" || ![is_port $source] || [$source getName] ne "scan_en"} {
                return 0
            }
        }
    }
    return 1
}

# scan inputs and outputs reached from a net through buffers, inverters and scan_en gates
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach n $nets {
            foreach bterm [$n getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found $bterm
                }
            }
            foreach iterm [$n getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                } elseif {[single_input $inst] ne "" && [output_of $inst] ne ""
                          && ![[$inst getMaster] isSequential]} {
                    lappend next [[output_of $inst] getNet]
                } elseif {[string match AND2* [[$inst getMaster] getName]] && [scan_enable_gate $inst $iterm]} {
                    lappend next [[output_of $inst] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc check_chains {} {
    set scan_flops {}
    foreach inst $::cells {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set scan_flops $inst 0
        }
    }
    set lengths {}
    for {set k 0} {$k < 12} {incr k} {
        set expected [expr {$k == 11 ? "reg_clk" : "core_clk"}]
        set bterm [$::block findBTerm scan_in\[$k\]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail chains "no scan_in\[$k\]"
            lappend lengths 0
            continue
        }
        set net [$bterm getNet]
        set chain {}
        set ended 0
        while {!$ended} {
            set loads [scan_loads $net]
            set inputs [lsearch -all -inline -not [lmap load $loads {expr {[is_port $load] ? "" : $load}}] ""]
            set outputs [lsearch -all -inline -not [lmap load $loads {expr {[is_port $load] ? [$load getName] : ""}}] ""]
            if {[llength $inputs] == 0} {
                if {[llength $outputs] != 1 || [lindex $outputs 0] ne "scan_out\[$k\]"} {
                    fail chains "chain $k ends at '[join $outputs]', not scan_out\[$k\]"
                }
                set ended 1
                break
            }
            if {[llength $inputs] > 1} {
                fail chains "chain $k forks after [llength $chain] flip-flops"
                break
            }
            set inst [[lindex $inputs 0] getInst]
            if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
                fail chains "chain $k loops or leaves the scan flip-flops at [$inst getName]"
                break
            }
            dict set scan_flops $inst 1
            lappend chain $inst
            if {[clock_of $inst] ne $expected} {
                fail chains "chain $k holds [$inst getName] on [clock_of $inst], expected $expected"
            }
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                fail chains "chain $k stops at [$inst getName]"
                break
            }
        }
        lappend lengths [llength $chain]
        if {[llength $chain] > 0} {
            set last [lindex $chain end]
            set source [source_of [$last findITerm D]]
            if {[regexp {stage\\?\[0\\?\]} [$last getName]] && $source ne ""
                && ([is_port $source] || [clock_of [$source getInst]] ne $expected)} {
                fail chains "chain $k ends on the synchronizer stage [$last getName]"
            }
        }
    }
    set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
    if {$unchained > 0} {
        fail chains "$unchained scan flip-flops are on no chain"
    }
    set core [lrange $lengths 0 10]
    set mean [expr {[tcl::mathop::+ {*}$core] / 11.0}]
    set spread [expr {max(2, 0.02 * $mean)}]
    if {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core] > $spread} {
        fail chains "core chain lengths $core are not balanced"
    }
    puts "chain lengths: $lengths"
}

foreach rule $rules {
    set before [llength $failures]
    check_$rule
    if {[llength $failures] == $before} {
        puts "PASS $rule"
    } else {
        puts "FAIL $rule"
    }
}
foreach failure [lrange $failures 0 49] {
    puts "  $failure"
}
if {[llength $failures] > 50} {
    puts "  ... [expr {[llength $failures] - 50}] more"
}
exit [expr {[llength $failures] > 0}]
