set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform $::env(PLATFORM_DIR)
}
set lef $::env(CHECK_LEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster quarto_ace]
if {$master eq "NULL"} {
    puts "FAIL lef tracks: $lef has no macro quarto_ace"
    exit 1
}

# track centres lie at 0.016 + 0.192 k um from the macro origin, so shapes are taken
# as they stand only where the origin is the lower left corner
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
    puts "FAIL lef tracks: ORIGIN [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] is not the lower left corner"
    exit 1
}
set pitch [expr {round(0.192 * $dbu)}]
set track_width [expr {round(0.032 * $dbu)}]

proc on_reserved_track {x1 x2} {
    set first [expr {max(0, int(floor(double($x1 - $::track_width) / $::pitch)))}]
    for {set k $first} {$k * $::pitch < $x2} {incr k} {
        if {$x1 < $k * $::pitch + $::track_width && $x2 > $k * $::pitch} {
            return 1
        }
    }
    return 0
}

# a via counts by its metal on M7, placed at its origin
proc check_box {owner box} {
    if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        foreach shape [$via getBoxes] {
            check_shape $owner [$shape getTechLayer] [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}] [$shape yMin]
        }
    } else {
        check_shape $owner [$box getTechLayer] [$box xMin] [$box xMax] [$box yMin]
    }
}

set shapes 0
set m7_shapes 0
set offenders {}
proc check_shape {owner layer x1 x2 y} {
    incr ::shapes
    if {$layer eq "NULL" || [$layer getName] ne "M7"} {
        return
    }
    incr ::m7_shapes
    if {[on_reserved_track $x1 $x2]} {
        lappend ::offenders [format "%s: M7 x %.3f to %.3f at y %.3f um" $owner \
            [expr {$x1 / double($::dbu)}] [expr {$x2 / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
}

foreach box [$master getObstructions] {
    check_box OBS $box
}
foreach polygon [$master getPolygonObstructions] {
    foreach box [$polygon getGeometry] {
        check_box OBS $box
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            check_box "PIN [$mterm getName]" $box
        }
        foreach polygon [$mpin getPolygonGeometry] {
            foreach box [$polygon getGeometry] {
                check_box "PIN [$mterm getName]" $box
            }
        }
    }
}

puts "$lef: $shapes shapes, $m7_shapes on M7, [llength $offenders] on reserved M7 tracks"
foreach line [lrange $offenders 0 19] {
    puts "  $line"
}
if {$shapes == 0} {
    puts "FAIL lef tracks: no shape read"
    exit 1
}
if {[llength $offenders]} {
    puts "FAIL lef tracks: [llength $offenders] shapes on reserved tracks"
    exit 1
}
puts "PASS lef tracks"
