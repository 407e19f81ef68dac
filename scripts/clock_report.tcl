set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform $::env(PLATFORM_DIR)
}
set corner $::env(CORNER)
set mode $::env(MODE)
set macro_masters {fakeram_256x64 fakeregfile_128x64}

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
            foreach word [lrange $line 1 end] {
                if {[string is double -strict $word]} {
                    set limit $word
                }
            }
        }
    }
    return $limit
}

set failures 0
puts "clock report: mode $mode, corner $corner"

# utilization: cells, taps and macros over the core, fill left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
puts [format "utilization %.1f%% of the core" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# insertion delay and skew, registers and SRAM clock pins apart
# The minimum is the earliest early arrival and the maximum the latest late one, while the skew
# is taken on late arrivals alone. Times count from the edge at the clock port, so they include
# the driving cell of the constraints.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {registers {} srams {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set kind registers
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            set kind srams
        }
        dict lappend sinks $kind $pin
    }
    foreach kind {registers srams} {
        set early {}
        set late {}
        foreach pin [dict get $sinks $kind] {
            set minimum [get_property $pin arrival_min_rise]
            set maximum [get_property $pin arrival_max_rise]
            if {$minimum ni {"" INF -INF} && $maximum ni {"" INF -INF}} {
                lappend early $minimum
                lappend late $maximum
            }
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
report_clock_skew

# every pin of the trees, from the clock ports through buffers, inverters and gates
set limit [clock_slew_limit $sdc_file]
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
if {$limit eq ""} {
    puts "$sdc_file sets no limit on clock slew"
} else {
    puts "limit from $sdc_file: $limit ps, $over pins over"
    incr failures $over
}

if {$failures} {
    puts "CLOCK FAIL: $mode $corner"
    exit 1
}
puts "CLOCK PASS: $mode $corner"
