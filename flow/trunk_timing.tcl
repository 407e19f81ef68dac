set timing_corners {ss ff}
set ::clock_tree_built 1
source flow/setup.tcl

set routed_def [setting TRUNK_DEF $build_dir/final.def]
set with_trunk [setting TRUNK_WIRES 1]
set miller [setting TRUNK_MILLER 2]
set variant [expr {$with_trunk ? "trunk" : "delivered"}]

# One mode a session, because a second read_sdc adds to the first. Shift runs at 100 MHz, so
# its setup is checked at SS and its hold at FF only.
set mode [setting TRUNK_MODE func]
set mode_checks {
    func {max ss max ff min ss min ff}
    shift {max ss min ff}
}
if {![dict exists $mode_checks $mode]} {
    error "unknown mode $mode"
}
set checks [dict get $mode_checks $mode]
set mode_sdc [setting TRUNK_SDC [setting SDC_[string toupper $mode] constraints/$mode.sdc]]
set out_dir [setting TRUNK_DIR $build_dir/trunk]/$variant/$mode
file mkdir $out_dir

read_def $routed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

# nets with wire on M7
set m7_nets {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set found 0
    while {!$found && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [$shape getTechLayer] eq $m7} {
                set found 1
                break
            }
        }
    }
    if {$found} {
        lappend m7_nets $net
    }
}
set m7_clock_nets [llength [lsearch -all [lmap net $m7_nets { $net getSigType }] CLOCK]]

# trunk wires
# One minimum-width net per reserved track, x = 0.016 + 0.192 k um, from the south edge of
# the die to the north edge. The ends carry no extension, so no wire leaves the die.
set trunk_width [$m7 getWidth]
set trunk_count 0
if {$with_trunk} {
    set pitch [expr {round(0.192 * $dbu)}]
    set first [expr {[$die xMin] + round(0.016 * $dbu)}]
    for {set x $first} {$x + $trunk_width / 2 <= [$die xMax]} {incr x $pitch} {
        set net [odb::dbNet_create $block trunk_$trunk_count]
        $net setSigType SIGNAL
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $m7 ROUTED
        $encoder addPoint $x [expr {[$die yMin] + $trunk_width / 2}] 0
        $encoder addPoint $x [expr {[$die yMax] - $trunk_width / 2}] 0
        $encoder end
        incr trunk_count
    }
}
puts "trunk wires: $trunk_count on M7, width [expr {double($trunk_width) / $dbu}] um"

# extraction with coupling
# A low threshold keeps the coupling of short M7 runs to the trunk, which would otherwise be
# grounded before it can be scaled.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -coupling_threshold 0.001
set spef $out_dir/extracted.spef
write_spef $spef

# The share of each victim's capacitance that couples to the trunk bounds its noise. It is
# reported with func alone, because every mode has the same extraction.
set noise {}
if {$mode eq "func"} {
    set noise [list --noise $out_dir/noise.txt]
}

# trunk coupling, late and early
# A switching trunk can slow or speed any net beside it, so the late parasitics count each
# trunk coupling at the Miller factor (opposite switching) and the early ones at zero
# (switching with the victim). Setup then sees a slow launch and data path against a fast
# capture clock, and hold the reverse. Other coupling stays as extracted and is grounded.
exec python3 scripts/trunk_spef.py $spef --trunk trunk_ --expect $trunk_count --miller $miller \
    --late $out_dir/late.spef --early $out_dir/early.spef --victims $out_dir/victims.txt {*}$noise >@ stdout

set coupling {}
set victims [open $out_dir/victims.txt]
while {[gets $victims line] >= 0} {
    dict set coupling {*}$line
}
close $victims

# the constraints set loads, so the parasitics are read again after them
proc read_parasitics {} {
    foreach scene {ss ff} {
        read_spef -corner $scene -max $::out_dir/late.spef
        read_spef -corner $scene -min $::out_dir/early.spef
    }
}
read_parasitics
read_sdc $mode_sdc
read_parasitics
if {![llength [all_clocks]]} {
    error "$mode_sdc defines no clock"
}

set m7_timing_nets {}
foreach net $m7_nets {
    lappend m7_timing_nets {*}[get_nets -quiet [$net getName]]
}
if {[llength $m7_timing_nets] != [llength $m7_nets]} {
    error "the timer misses [expr {[llength $m7_nets] - [llength $m7_timing_nets]}] M7 nets"
}

# worst slacks
set slacks {}
foreach {side scene} $checks {
    if {$scene ni [get_scenes]} {
        error "no corner $scene"
    }
    set value [worst_slack -$side -scene $scene]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no $side path at $scene in $mode"
    }
    dict set slacks $side $scene $value
}

# worst paths through M7
# A block with no wire on M7 meets the trunk only where M6 crosses it, so its worst paths
# of all are reported instead.
set through {}
if {[llength $m7_timing_nets]} {
    set through [list -through $m7_timing_nets]
}
proc m7_path {side scene} {
    set ends [find_timing_paths -path_delay $side -scene $scene {*}$::through -sort_by_slack]
    if {![llength $ends]} {
        error "no $side path through M7 at $scene"
    }
    set end [lindex $ends 0]
    set path [$end path]
    set pins [$path pins]
    set nets {}
    foreach pin $pins {
        foreach net [get_nets -quiet -of_objects $pin] {
            if {$net eq "NULL"} {
                continue
            }
            set name [get_full_name $net]
            if {$net in $::m7_timing_nets && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    set start [lindex $pins end]
    foreach pin [lreverse $pins] {
        if {![sta::is_clock $pin]} {
            set start $pin
            break
        }
    }
    set coupled [lmap name [lreverse $nets] {
        format "%s (%.2f fF)" $name [expr {[dict exists $::coupling $name] ? [dict get $::coupling $name] : 0}]
    }]
    return [format "%s %s: %.1f ps, %s to %s, M7 nets %s" $side $scene [sta::time_sta_ui [$end slack]] \
        [get_full_name $start] [get_full_name [lindex $pins 0]] [expr {[llength $coupled] ? [join $coupled ", "] : "none"}]]
}

set report $out_dir/timing.rpt
report_checks -path_delay max -scene ss {*}$through -fields {slew cap fanout net} > $report
report_checks -path_delay min -scene ff {*}$through -fields {slew cap fanout net} >> $report
report_checks -path_delay max -scene ss -group_path_count 5 -format end >> $report
report_checks -path_delay min -scene ff -group_path_count 5 -format end >> $report

if {$mode eq "func"} {
    puts "m7 nets: [llength $m7_nets], $m7_clock_nets of them in clock trees"
}
set figures [lmap {side scene} $checks {
    format "%s %s %.1f ps" [dict get {max setup min hold} $side] $scene [dict get $slacks $side $scene]
}]
puts "$mode $variant: [join $figures {, }]"
puts "$mode $variant [m7_path max ss]"
puts "$mode $variant [m7_path min ff]"
puts "paths in $report"
set worst [tcl::mathfunc::min {*}[lmap {side scenes} $slacks { tcl::mathfunc::min {*}[dict values $scenes] }]]
if {$worst < 0} {
    puts "FAIL trunk timing, $mode $variant"
    exit 1
}
puts "PASS trunk timing, $mode $variant"
