set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform $::env(PLATFORM_DIR)
}
set corner $::env(CORNER)
set mode $::env(MODE)
set capture_macro fakeram_256x64
if {[info exists ::env(CAPTURE_MACRO)] && $::env(CAPTURE_MACRO) ne ""} {
    set capture_macro $::env(CAPTURE_MACRO)
}
set macro_masters [list $capture_macro fakeregfile_128x64]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
source scripts/corner_liberty.tcl
if {[info exists ::env(CHECK_ODB)]} {
    read_db $::env(CHECK_ODB)
} else {
    read_def $::env(CHECK_DEF)
}

set ::clock_tree_built 1
set sdc_file constraints/$mode.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    set sdc_file $::env(CLOCK_SDC)
}
read_sdc $sdc_file
read_spef $::env(CHECK_SPEF)

proc ps {time} {
    return [format "%.1f" $time]
}

# a limit on clock slew in the mode's constraints, following their source lines
proc clock_slew_limit {file} {
    set limit ""
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^source\s+(\S+)} $line -> other] && [string match constraints/* $other]} {
            set found [clock_slew_limit $other]
            if {$found ne ""} {
                set limit $found
            }
        } elseif {[regexp {^set_max_transition\s} $line] && [string match *-clock_path* $line]} {
            set value ""
            foreach word [lrange $line 1 end] {
                if {[string is double -strict $word]} {
                    set value $word
                }
            }
            if {$value eq ""} {
                error "$file: clock-path limit not read from \"$line\""
            }
            set limit $value
        }
    }
    return $limit
}

set failures 0
puts "clock report: mode $mode, corner $corner, constraints $sdc_file"

# utilization, fill left out
# Cells and macros count over the core, and the standard cells with the taps over the rows alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match BLOCK* [$master getType]]} {
        set macro_area [expr {$macro_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "utilization %.1f%% of the core (cells and macros), cells %.1f%% of the row area (%.1f um2 of rows)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $row_area}] \
    [expr {$row_area / $dbu / $dbu}]]

# SRAM clock pins
# The timer lists only pins with a clock-to-output arc as register clocks, which leaves out the
# write clock of a bank, so the pins are taken from the macros' libraries instead.
set sram_pins {}
set clock_pin_names {}
foreach master $macro_masters {
    set names [lsort -unique [lmap port [get_lib_pins -filter "is_clock==1" */$master/*] {get_name $port}]]
    dict set clock_pin_names $master $names
    foreach cell [get_cells -hierarchical -filter "ref_name==$master"] {
        foreach name $names {
            lappend sram_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name==$name"]
        }
    }
}

# every macro of the layout must be among them, with all of its clock pins found
set macro_clock_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] ni $macro_masters} {
        puts "FAIL: macro [$inst getName] is a [$master getName], not one of $macro_masters"
        incr failures
        continue
    }
    incr macro_clock_pins [llength [dict get $clock_pin_names [$master getName]]]
}
if {[llength $sram_pins] != $macro_clock_pins} {
    puts "FAIL: [llength $sram_pins] SRAM clock pins found, the macros have $macro_clock_pins"
    incr failures
}

# insertion delay and skew, registers and SRAM clock pins apart
# The minimum is the earliest early arrival and the maximum the latest late one, while the skew
# is taken on late arrivals alone. Times count from the edge at the clock port, so they include
# the driving cell of the constraints.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {registers {} srams {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
            dict lappend sinks registers $pin
        }
    }
    foreach pin $sram_pins {
        if {$name in [lmap other [get_property $pin clocks] {get_name $other}]} {
            dict lappend sinks srams $pin
        }
    }
    foreach kind {registers srams} {
        set early {}
        set late {}
        set lost 0
        foreach pin [dict get $sinks $kind] {
            set minimum [get_property $pin arrival_min_rise]
            set maximum [get_property $pin arrival_max_rise]
            if {$minimum ni {"" INF -INF} && $maximum ni {"" INF -INF}} {
                lappend early $minimum
                lappend late $maximum
                if {$kind eq "srams"} {
                    puts "  $name [get_full_name $pin]: insertion delay [ps $minimum] to [ps $maximum] ps"
                }
            } else {
                incr lost
            }
        }
        if {$lost} {
            puts "FAIL: $name $kind, $lost clock pins without an arrival"
            incr failures $lost
        }
        if {![llength $late]} {
            puts "$name $kind: none reached"
            if {$kind eq "registers"} {
                incr failures
            }
            continue
        }
        set low [tcl::mathfunc::min {*}$late]
        set high [tcl::mathfunc::max {*}$late]
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        puts [format "%s %s: %d clock pins, insertion delay %s to %s ps, late %s to %s ps, mean %s ps, skew %s ps" \
            $name $kind [llength $late] [ps [tcl::mathfunc::min {*}$early]] [ps $high] [ps $low] [ps $high] \
            [ps $mean] [ps [expr {$high - $low}]]]
    }
}

# an SRAM clock pin that no clock reaches must be held by the mode's case analysis
set clocked 0
set held 0
foreach pin $sram_pins {
    if {[llength [get_property $pin clocks]]} {
        incr clocked
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr held
    } else {
        puts "FAIL: SRAM clock pin [get_full_name $pin] is neither clocked nor held"
        incr failures
    }
}
puts "sram clock pins: [llength $sram_pins] on the macros, $clocked clocked, $held held by case analysis"
if {![llength $sram_pins]} {
    puts "FAIL: no SRAM clock pin found"
    incr failures
}
report_clock_skew

# every pin of the trees, from the clock ports through buffers, inverters and gates
if {[catch {clock_slew_limit $sdc_file} limit]} {
    puts "FAIL: $limit"
    incr failures
    set limit ""
} elseif {$limit eq ""} {
    puts "FAIL: $sdc_file sets no clock-path transition limit"
    incr failures
}
set visited {}
set pins {}
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets {*}[get_nets -quiet -of_objects $source]
    }
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} {
        continue
    }
    dict set visited $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer] || [get_property [get_lib_cells -of_objects $cell] is_inverter] \
                || [string match ICG* $master]} {
            foreach out [get_pins -of_objects $cell -filter "direction==output"] {
                lappend pins $out
                lappend nets {*}[get_nets -quiet -of_objects $out]
            }
        }
    }
}

set worst ""
set worst_slew 0
set over 0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
        incr over
        if {$over <= 20} {
            puts "  over the limit: [get_full_name $pin] [ps $slew] ps"
        }
    }
}
puts [format "clock tree pins: %d, worst slew %s ps at %s" [llength $pins] [ps $worst_slew] $worst]
if {$limit ne ""} {
    puts "limit from $sdc_file: $limit ps, $over pins over"
    incr failures $over
}

if {$failures} {
    puts "CLOCK FAIL: $mode $corner"
    exit 1
}
puts "CLOCK PASS: $mode $corner"
