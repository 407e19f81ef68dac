source flow/setup.tcl
open_design ""
source_hook floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outlines follow the derivation of the specification from the freeze figures, 6,544.6 um2
# of synthesized cells and 4,494.3 um2 of macros, at 1.5:1 on whole row pairs: at 46% starting
# utilization 23,997.6 um2 give 189.54 x 126.36 um, and at 60% for the compact outline
# 18,398.2 um2 give 166.05 x 110.70 um. The pin map was written on the first of them.
set outlines {row {189.54 126.36} compact {166.05 110.70}}
if {![dict exists $outlines $floorplan_style]} {
    error "unknown floorplan $floorplan_style"
}
lassign [dict get $outlines $floorplan_style] width height
lassign [dict get $outlines row] map_width map_height
puts [format "floorplan %s, outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $floorplan_style $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros by master, ordered by the index in their instance names
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    set ordered {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend ordered [dict get $found $name]
    }
    return $ordered
}

# A supply strap that crosses a macro edge would land its via stack off the free M7
# tracks, so every macro edge keeps 0.1 um clear of the M9 straps.
proc clear_of_straps {x} {
    set half [expr {$::strap_width / 2 + 0.1}]
    foreach centre [list $::strap_offset [expr {$::strap_offset + $::strap_width + $::strap_spacing}]] {
        set phase [expr {fmod($x - $centre, $::strap_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $::strap_pitch}]
        }
        if {$phase < $half || $phase > $::strap_pitch - $half} {
            return 0
        }
    }
    return 1
}

# the first position from x on whose macro edges, at the given offsets, all clear the straps
proc clear_position {x edges {step 0.054}} {
    for {set tries 0} {$tries < 200} {incr tries} {
        set clear 1
        foreach edge $edges {
            if {![clear_of_straps [expr {$x + $edge}]]} {
                set clear 0
            }
        }
        if {$clear} {
            return $x
        }
        set x [expr {$x + $step}]
    }
    error "no position near $x clears the supply straps"
}

proc put_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

set halo 2.0
set capture_master [lindex $macro_masters 0]
set capture_rams [macros_of $capture_master]
set lane_banks [macros_of fakeregfile_128x64]
if {![clear_of_straps 0]} {
    error "the supply straps cross the west edge"
}
set capture_count [dict get {fakeram_256x64 4 fakeram_256x128 2} $capture_master]
if {[llength $capture_rams] != $capture_count || [llength $lane_banks] < 4 || [llength $lane_banks] > 6} {
    error "expected $capture_count capture RAMs ($capture_master) and 4 to 6 lane banks,\
        found [llength $capture_rams] and [llength $lane_banks]"
}

# capture RAMs: two columns, pins facing the capture channel, of two 256x64 RAMs or one 256x128
set ram [lindex $capture_rams 0]
set ram_width [expr {[[$ram getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[$ram getMaster] getHeight] / double($dbu)}]
set levels [expr {$capture_count / 2}]
set capture_channel [dict get {row 16.0 compact 14.2} $floorplan_style]
set stack_gap [expr {ceil(2 * $halo / 0.048) * 0.048}]

# 2.16 um holds whole rows and whole M4 tracks, so the macro pins stay on the track grid
proc stack_bottom {height} {
    set stack [expr {$::levels * $::ram_height + ($::levels - 1) * $::stack_gap}]
    return [snap [expr {($height - $stack) / 2}] 2.16]
}
set stack_bottom [stack_bottom $height]
set east_column [clear_position [snap [expr {$ram_width + $capture_channel}] 0.216] [list 0 $ram_width]]
set index 0
set capture_level {}
foreach inst $capture_rams {
    set column [expr {$index / $levels}]
    set level [expr {$index % $levels}]
    dict set capture_level $inst $level
    incr index
    set y [expr {$stack_bottom + $level * ($ram_height + $stack_gap)}]
    if {$column == 0} {
        put_macro $inst 0 $y MY
    } else {
        put_macro $inst $east_column $y R0
    }
}
set capture_east [expr {$east_column + $ram_width}]
puts [format "capture channel %.3f um" [expr {$east_column - $ram_width}]]

# lane banks: one row across the middle
set bank [lindex $lane_banks 0]
set bank_width [expr {[[$bank getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank getMaster] getHeight] / double($dbu)}]
set bank_bottom [snap [expr {($height - $bank_height) / 2}] 2.16]
if {$floorplan_style eq "compact"} {
    # Back-to-back pairs, R0 then MY, so that every bank faces a gap with rows for its lane
    # and no rowless pin channel is spent. Each pair moves east on its own until its three
    # edges clear the straps, so the gaps between pairs are 16.5 um or a little more.
    set pair_gap 16.5
    set pairs [expr {([llength $lane_banks] + 1) / 2}]
    set row_span [expr {$pairs * (2 * $bank_width + $pair_gap) - $pair_gap}]
    set x [snap [expr {($capture_east + $width - $row_span) / 2}] 0.216]
    set first_bank ""
    set index 0
    foreach inst $lane_banks {
        if {$index % 2 == 0} {
            set x [clear_position $x [list 0 $bank_width [expr {2 * $bank_width}]]]
            if {$first_bank eq ""} {
                set first_bank $x
            }
            put_macro $inst $x $bank_bottom R0
        } else {
            put_macro $inst [expr {$x + $bank_width}] $bank_bottom MY
            set x [snap [expr {$x + 2 * $bank_width + $pair_gap}] 0.216]
        }
        incr index
    }
    set row_span [expr {[[[lindex $lane_banks end] getBBox] xMax] / double($dbu) - $first_bank}]
    set bank_channel $halo
} else {
    # a 15 um pitch, pins to the west
    set bank_pitch 15.0
    set bank_edges {}
    foreach index [lsearch -all $lane_banks *] {
        lappend bank_edges [expr {$index * $bank_pitch}] [expr {$index * $bank_pitch + $bank_width}]
    }
    set row_span [tcl::mathfunc::max {*}$bank_edges]
    set first_bank [clear_position [snap [expr {($capture_east + $width - $row_span) / 2}] 0.216] $bank_edges]
    set index 0
    foreach inst $lane_banks {
        put_macro $inst [expr {$first_bank + $index * $bank_pitch}] $bank_bottom R0
        incr index
    }
    set bank_channel [expr {$bank_pitch - $bank_width}]
}
set bank_top [expr {$bank_bottom + $bank_height}]
set bank_row_west [expr {$first_bank - $bank_channel}]
set bank_row_east [expr {$first_bank + $row_span + $halo}]
puts [format "bank row %.3f to %.3f um, y %.3f to %.3f um" $bank_row_west $bank_row_east $bank_bottom $bank_top]

# keep-outs
foreach inst [concat $capture_rams $lane_banks] {
    $inst setHalo [to_dbu $halo] [to_dbu $halo] [to_dbu $halo] [to_dbu $halo]
}

# The capture keep-out spans the height of a stack of two 256x64 RAMs with their gap, also
# where one 256x128 RAM stands in each column. The rows, rails and straps at the west edge, and
# with them the supply pins of the abstract, then stay those of the grades: the rows in the
# strips above and below the stack are cut, and once the taps are placed, the halo grows over
# them for the placer and the grid.
set keepout_bottom [snap [expr {($height - $levels * $ram_height - $stack_gap) / 2}] 2.16]
set keepout_top [expr {$keepout_bottom + $levels * $ram_height + $stack_gap}]
set capture_strips {}
set capture_halos {}
foreach inst $capture_rams {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu) - $halo}]
    set x2 [expr {[$box xMax] / double($dbu) + $halo}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    set below $halo
    set above $halo
    if {[dict get $capture_level $inst] == 0 && $y1 - $keepout_bottom > 0.001} {
        set below [expr {$halo + $y1 - $keepout_bottom}]
        lappend capture_strips [list $x1 [expr {$y1 - $below}] $x2 [expr {$y1 - $halo}]]
    }
    if {[dict get $capture_level $inst] == $levels - 1 && $keepout_top - $y2 > 0.001} {
        set above [expr {$halo + $keepout_top - $y2}]
        lappend capture_strips [list $x1 [expr {$y2 + $halo}] $x2 [expr {$y2 + $above}]]
    }
    dict set capture_halos $inst [list $below $above]
}

# A gap under 14 um beside a macro would hold rows without taps, so it gets no rows
# and carries routing only.
set narrow 14.0
set no_rows $capture_strips
set macros [concat $capture_rams $lane_banks]
foreach a $macros {
    set box_a [$a getBBox]
    foreach b $macros {
        if {$a eq $b} {
            continue
        }
        set box_b [$b getBBox]
        set gap_x [expr {([$box_b xMin] - [$box_a xMax]) / double($dbu)}]
        set gap_y [expr {([$box_b yMin] - [$box_a yMax]) / double($dbu)}]
        set low_y [expr {max([$box_a yMin], [$box_b yMin]) / double($dbu)}]
        set high_y [expr {min([$box_a yMax], [$box_b yMax]) / double($dbu)}]
        set low_x [expr {max([$box_a xMin], [$box_b xMin]) / double($dbu)}]
        set high_x [expr {min([$box_a xMax], [$box_b xMax]) / double($dbu)}]
        if {$gap_x > 0 && $gap_x < $narrow && $high_y > $low_y} {
            lappend no_rows [list [expr {[$box_a xMax] / double($dbu)}] [expr {$low_y - $halo}] \
                [expr {[$box_b xMin] / double($dbu)}] [expr {$high_y + $halo}]]
        }
        if {$gap_y > 0 && $gap_y < $narrow && $high_x > $low_x} {
            lappend no_rows [list [expr {$low_x - $halo}] [expr {[$box_a yMax] / double($dbu)}] \
                [expr {$high_x + $halo}] [expr {[$box_b yMin] / double($dbu)}]]
        }
    }
}

# in a row at a 15 um pitch the first bank gets the same pin channel as the others
if {$floorplan_style eq "row"} {
    lappend no_rows [list $bank_row_west [expr {$bank_bottom - $halo}] $first_bank [expr {$bank_top + $halo}]]
}

# Where rows end inside an M9 strap, the grid lands the rails' via stacks in the middle of the
# part that the rows cover, off the free M7 track. On the compact outline such row ends are cut
# back past the strap. The two grades keep the rows that they were signed off with, where no
# stack landed so.
proc strap_cover {x} {
    set half [expr {$::strap_width / 2}]
    for {set k 0} {$::strap_offset + $k * $::strap_pitch + $half <= $::width} {incr k} {
        foreach centre [list [expr {$::strap_offset + $k * $::strap_pitch}] \
            [expr {$::strap_offset + $k * $::strap_pitch + $::strap_width + $::strap_spacing}]] {
            if {$centre + $half <= $::width && $x > $centre - $half - 0.1 && $x < $centre + $half + 0.1} {
                return [list [expr {$centre - $half - 0.1}] [expr {$centre + $half + 0.1}]]
            }
        }
    }
    return {}
}
if {$floorplan_style eq "compact"} {
    set row_ends 0
    foreach inst [concat $capture_rams $lane_banks] {
        set box [$inst getBBox]
        set y1 [expr {[$box yMin] / double($dbu) - $halo}]
        set y2 [expr {[$box yMax] / double($dbu) + $halo}]
        set west_end [expr {[$box xMin] / double($dbu) - $halo}]
        set east_end [expr {[$box xMax] / double($dbu) + $halo}]
        set cover [strap_cover $west_end]
        if {$west_end > 0 && [llength $cover]} {
            lappend no_rows [list [lindex $cover 0] $y1 $west_end $y2]
            incr row_ends
        }
        set cover [strap_cover $east_end]
        if {$east_end < $width && [llength $cover]} {
            lappend no_rows [list $east_end $y1 [lindex $cover 1] $y2]
            incr row_ends
        }
    }
    puts "row ends cut back past a strap: $row_ends"
}

foreach box $no_rows {
    lassign $box x1 y1 x2 y2
    create_blockage -region [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
}

# Term bus band south of the bank row, kept for the bus on M4 and M6. Global placement
# leaves a soft blockage empty. A density limit would do instead, but it leaves the band's
# taps under a blockage, which the placement check refuses.
set band_height [dict get {row 20.0 compact 0.0} $floorplan_style]
set band_top [expr {$bank_bottom - $halo}]
if {$band_height > 0} {
    create_blockage -region [list $bank_row_west [expr {$band_top - $band_height}] $bank_row_east $band_top] -soft
}

# rows
proc cut_row_pieces {box} {
    lassign $box x1 y1 x2 y2
    set x1 [to_dbu $x1]
    set y1 [to_dbu $y1]
    set x2 [to_dbu $x2]
    set y2 [to_dbu $y2]
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_y [$row_box yMin]
        set row_x1 [$row_box xMin]
        set row_x2 [$row_box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($x1 - $row_x1) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_w $site $row_x1 $row_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_start [expr {$row_x1 + (($x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_x2 - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_e $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

foreach box $no_rows {
    cut_row_pieces $box
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

dict for {inst sides} $capture_halos {
    lassign $sides below above
    $inst setHalo [to_dbu $halo] [to_dbu $below] [to_dbu $halo] [to_dbu $above]
}

# pins
# The block drops into the chip in place of release 1.1, so every signal pin keeps the
# layer, centre and size that 1.1 gave it. The pin map was written from the 1.1 LEF. The
# clock and scan pins are fixed, as in 1.1, and the rest only placed, because the grid
# leaves out the supply vias beside fixed pins alone, and 1.1's grid was built so. The
# compact outline has a grid of its own, and every pin is fixed, so that no supply via
# stands beside one.
proc put_pin {name layer x y width height} {
    lappend ::pin_map [list $name $layer $x $y $width $height]
}
proc pin_edge {x y width height} {
    if {$x < 0.5} {
        return west
    } elseif {$x > $width - 0.5} {
        return east
    } elseif {$y < 0.5} {
        return south
    } elseif {$y > $height - 0.5} {
        return north
    }
    error "pin at $x $y lies on no edge"
}

set pin_map {}
source flow/pin_map.tcl
set map_order [dict create]
foreach edge {west east south north} {
    set on_edge {}
    foreach pin $pin_map {
        lassign $pin name layer x y
        if {[pin_edge $x $y $map_width $map_height] eq $edge} {
            lappend on_edge [list $name [expr {$edge in {west east} ? $y : $x}]]
        }
    }
    dict set map_order $edge [lmap pin [lsort -real -index 1 $on_edge] {lindex $pin 0}]
}

# On the compact outline every pin keeps its edge, order, layer and size. The west and east
# pins move with the capture stack, so they stay clear of its halo, and each group of south
# and north pins moves to the same share of the shorter edge. Every shift is whole tracks.
proc track_pitch {layer_name axis} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [expr {([lindex $positions 1] - [lindex $positions 0]) / double($::dbu)}]
}


if {$width != $map_width || $height != $map_height} {
    set shift_y [expr {[stack_bottom $height] - [stack_bottom $map_height]}]
    set moved {}
    foreach edge {west east south north} {
        set on_edge {}
        foreach pin $pin_map {
            lassign $pin name layer x y
            if {[pin_edge $x $y $map_width $map_height] eq $edge} {
                lappend on_edge $pin
            }
        }
        if {$edge in {west east}} {
            set pitch [track_pitch [lindex $on_edge 0 1] y]
            set step [expr {round($shift_y / $pitch) * $pitch}]
            foreach pin $on_edge {
                lassign $pin name layer x y pin_width pin_height
                set x [expr {$edge eq "west" ? $x : $x - $map_width + $width}]
                lappend moved [list $name $layer $x [expr {$y + $step}] $pin_width $pin_height]
            }
            continue
        }
        set on_edge [lsort -real -index 2 $on_edge]
        set groups {}
        set group {}
        foreach pin $on_edge {
            if {[llength $group] && [lindex $pin 2] - [lindex $group end 2] > 1.0} {
                lappend groups $group
                set group {}
            }
            lappend group $pin
        }
        lappend groups $group
        foreach group $groups {
            set pitch [track_pitch [lindex $group 0 1] x]
            set centre [expr {([lindex $group 0 2] + [lindex $group end 2]) / 2}]
            set step [expr {round($centre * ($width / $map_width - 1) / $pitch) * $pitch}]
            foreach pin $group {
                lassign $pin name layer x y pin_width pin_height
                set y [expr {$edge eq "south" ? $y : $y - $map_height + $height}]
                lappend moved [list $name $layer [expr {$x + $step}] $y $pin_width $pin_height]
            }
        }
    }
    set pin_map $moved
}

# pins on tracks, in the map's order along each edge, one track apart at least, clear of halos
proc along {pin} {
    lassign $pin name layer x y
    return [expr {[pin_edge $x $y $::width $::height] in {west east} ? $y : $x}]
}
foreach edge {west east south north} {
    set on_edge {}
    foreach pin $pin_map {
        if {[pin_edge [lindex $pin 2] [lindex $pin 3] $width $height] eq $edge} {
            lappend on_edge [concat $pin [along $pin]]
        }
    }
    set on_edge [lsort -real -index 6 $on_edge]
    set previous ""
    foreach pin $on_edge {
        lassign $pin name layer x y pin_width pin_height position
        set axis [expr {$edge in {west east} ? "y" : "x"}]
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
        if {[lsearch -exact -integer -sorted $tracks [to_dbu $position]] < 0} {
            error "pin $name at $position um is off the $layer tracks"
        }
        if {$previous ne "" && $position - $previous < [track_pitch $layer $axis] - 0.001} {
            error "pin $name lies under one $layer track from its neighbour"
        }
        set previous $position
        set box [list [expr {$x - $pin_width / 2}] [expr {$y - $pin_height / 2}] \
            [expr {$x + $pin_width / 2}] [expr {$y + $pin_height / 2}]]
        foreach inst [concat $capture_rams $lane_banks] {
            set macro [$inst getBBox]
            if {[lindex $box 0] < [$macro xMax] / double($dbu) + $halo && [lindex $box 2] > [$macro xMin] / double($dbu) - $halo \
                && [lindex $box 1] < [$macro yMax] / double($dbu) + $halo && [lindex $box 3] > [$macro yMin] / double($dbu) - $halo} {
                error "pin $name lies in the halo of [$inst getName]"
            }
        }
    }
    if {[lmap pin $on_edge {lindex $pin 0}] ne [dict get $map_order $edge]} {
        error "the $edge pins are not in the order of the pin map"
    }
    puts "$edge pins: [llength $on_edge] in the order of the pin map"
}

foreach pin $pin_map {
    lassign $pin name layer x y pin_width pin_height
    set location [list $x $y]
    set size [list $pin_width $pin_height]
    if {$floorplan_style eq "compact" || [string match {core_clk} $name] || [string match {reg_clk} $name] \
        || [string match {scan_*} $name]} {
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    } else {
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] is not in the pin map"
    }
}

# The top level owns every third M7 track for its sample trunk: x = 0.016 + 0.192 k um.
set m7 [[ord::get_db_tech] findLayer M7]
set trunk_pitch [to_dbu 0.192]
set trunk_width [$m7 getWidth]
for {set x 0} {$x + $trunk_width <= [to_dbu $width]} {incr x $trunk_pitch} {
    odb::dbObstruction_create $block $m7 $x 0 [expr {$x + $trunk_width}] [to_dbu $height]
}

# Signals and clocks stop at M6. In the SoC every free M7 track lies beside a switching
# trunk wire, whose coupling the block's own extraction cannot see.
set_routing_layers -signal M2-M6 -clock M4-M6

save_checkpoint floorplan
