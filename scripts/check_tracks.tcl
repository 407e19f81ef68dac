# Shapes of any net on the M7 tracks that the top level owns, x = 0.016 + 0.192 k um from
# the west edge of the die; reads $CHECK_DEF, or $CHECK_ODB in the router.

if {[info exists ::env(CHECK_DEF)] || [info exists ::env(CHECK_ODB)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    if {[info exists ::env(PLATFORM_DIR)]} {
        set platform $::env(PLATFORM_DIR)
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set capture_macro fakeram_256x64
    if {[info exists ::env(CAPTURE_MACRO)] && $::env(CAPTURE_MACRO) ne ""} {
        set capture_macro $::env(CAPTURE_MACRO)
    }
    foreach master [list $capture_macro fakeregfile_128x64] {
        read_lef $platform/lef/$master.lef
    }
    if {[info exists ::env(CHECK_DEF)]} {
        read_def $::env(CHECK_DEF)
    } else {
        read_db $::env(CHECK_ODB)
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[$block getDieArea] xMin]
set pitch [expr {round(0.192 * $dbu)}]
set track_width [expr {round(0.032 * $dbu)}]

proc on_reserved_track {layer x1 x2} {
    if {$layer eq "NULL" || [$layer getName] ne "M7"} {
        return 0
    }
    set x1 [expr {$x1 - $::west}]
    set x2 [expr {$x2 - $::west}]
    set first [expr {max(0, int(floor(double($x1 - $::track_width) / $::pitch)))}]
    for {set k $first} {$k * $::pitch < $x2} {incr k} {
        if {$x1 < $k * $::pitch + $::track_width && $x2 > $k * $::pitch} {
            return 1
        }
    }
    return 0
}

proc box_count {box} {
    return [on_reserved_track [$box getTechLayer] [$box xMin] [$box xMax]]
}

# a via counts by its metal on M7, placed at its origin
proc via_count {via x y} {
    set count 0
    foreach box [$via getBoxes] {
        incr count [on_reserved_track [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
    return $count
}

set signal 0
set supply 0
set offenders {}
foreach net [$block getNets] {
    set count 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set centre [$path_shape cget -point]
                    incr count [via_count $via [$centre getX] [$centre getY]]
                } else {
                    incr count [on_reserved_track [$shape getTechLayer] [$shape xMin] [$shape xMax]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                incr count [via_count $via $x $y]
            } else {
                incr count [box_count $box]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr count [box_count $box]
            }
        }
    }
    if {$count > 0} {
        lappend offenders "[$net getName] $count"
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            incr supply $count
        } else {
            incr signal $count
        }
    }
}

puts "signal shapes on reserved M7 tracks: $signal"
puts "supply shapes on reserved M7 tracks: $supply"
foreach line [lrange $offenders 0 19] {
    puts "  $line"
}
if {$signal > 0 || $supply > 0} {
    puts "FAIL tracks"
    exit 1
}
puts "PASS tracks"
