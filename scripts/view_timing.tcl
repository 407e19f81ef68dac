set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform $::env(PLATFORM_DIR)
}
set side $::env(TIMING_SIDE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set sdc_file constraints/func.sdc
set capture_macro fakeram_256x64
if {[info exists ::env(CAPTURE_MACRO)] && $::env(CAPTURE_MACRO) ne ""} {
    set capture_macro $::env(CAPTURE_MACRO)
}
set macro_masters [list $capture_macro fakeregfile_128x64]
file mkdir $out_dir

# libraries of one corner
source scripts/corner_liberty.tcl

if {$side eq "block"} {
    read_verilog $::env(NETLIST)
    link_design quarto_ace
    check_timing_views

    # parasitics first, then the constraints, as sign-off reads them
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc_file
} else {
    set view_lib $::env(VIEW_LIB)
    read_liberty $view_lib
    set cell [get_lib_cells -quiet */quarto_ace]
    if {[llength $cell] != 1} {
        error "$view_lib holds no cell quarto_ace"
    }

    # one instance of the view, every port wired to a top port of the same name
    set names {}
    set declarations {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set direction [sta::liberty_port_direction $port]
        if {$direction in {power ground}} {
            continue
        }
        if {$direction ni {input output}} {
            error "[$port name] is $direction"
        }
        set range ""
        if {[$port is_bus] && ![regexp {(\[\d+:\d+\])$} [$port bus_name] -> range]} {
            error "bus [$port bus_name] has no range"
        }
        lappend names [$port name]
        lappend declarations "  $direction $range [$port name];"
    }
    $ports finish
    set top $out_dir/view_top_$corner.v
    set handle [open $top w]
    puts $handle "module view_top ([join $names {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  quarto_ace u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $top
    link_design view_top

    # The view's delay arcs carry no derate, and its check arcs carry the block's own, so the
    # block's constraints are read unchanged: their derates then fall on the delay arcs alone.
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc is_sram {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters}]
}

# ports with a timing path into or out of an SRAM
set sram_cells {}
foreach master $macro_masters {
    lappend sram_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}
set sram_inputs [get_pins -quiet -of_objects $sram_cells -filter "direction == input"]
if {$side eq "block" && (![llength $sram_inputs] || ![llength [find_timing_paths -from $sram_cells]])} {
    error "no SRAM found, or no path from one"
}
proc reaches_sram {port direction} {
    if {![llength $::sram_cells]} {
        return 0
    }
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -to $::sram_inputs -path_delay min_max]
    } else {
        set paths [find_timing_paths -from $::sram_cells -to $port -path_delay min_max]
    }
    return [expr {[llength $paths] > 0}]
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

# The reset pins are bounded by a max delay without clock latency, which no Liberty arc can
# hold. Their setup is compared as an ordinary check once the bound is taken off.
set bounded {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        set path [find_timing_paths -from $port]
        if {[llength $path] && [$path is_path_delay]} {
            lappend bounded $port
        }
    }
}
if {[llength $bounded]} {
    unset_path_exceptions -setup -from $bounded
}

# worst path of each port, check and edge
set handle [open $out_dir/${side}_$corner.tsv w]
foreach port $bounded {
    puts $handle [join [list bounded [get_full_name $port]] "\t"]
}
proc record {port direction check edge path} {
    set points [get_property $path points]
    set slack [ps [$path slack]]
    set through 0
    foreach point $points {
        if {[is_sram [get_property $point pin]]} {
            set through 1
        }
    }
    set name [get_full_name $port]

    # an input's times count at the input of its driving cell, ahead of the port
    if {$direction eq "input"} {
        set external [get_property [lindex $points 0] arrival]
        set driver [expr {[get_property [lindex $points 1] arrival] - $external}]
        set internal [expr {$check eq "setup" ? $external + $slack : $external - $slack}]
        set other [get_full_name [get_property $path endpoint]]
    } else {
        set external [ps [$path data_required_time]]
        set internal [ps [$path data_arrival_time]]
        set driver 0
        set other [get_full_name [get_property $path startpoint]]
    }
    set times [lmap time [list $external $internal $slack [ps [$path margin]] $driver] {format %.2f $time}]
    puts $::handle [join [list path $name $check $edge [get_name [$path target_clk]] {*}$times $through $other] "\t"]
}

foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        puts $handle [join [list port $name clock 0] "\t"]
        continue
    }
    puts $handle [join [list port $name $direction [reaches_sram $port $direction]] "\t"]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            foreach {check delay} {setup max hold min} {
                set path [find_timing_paths -${edge}_from $port -path_delay $delay]
                if {[llength $path]} {
                    record $port $direction $check $edge $path
                }
            }
        } else {
            foreach {check delay} {late max early min} {
                set path [find_timing_paths -${edge}_to $port -path_delay $delay]
                if {[llength $path]} {
                    record $port $direction $check $edge $path
                }
            }
        }
    }
}

# register of each clock that the port budgets count from
if {$side eq "block"} {
    foreach {key pin} [array get ::clock_arrival::chosen] {
        lassign [split $key ,] clock
        puts $handle [join [list reference $clock [get_full_name $pin] [format %.2f [get_property $pin arrival_min_rise]] \
            [format %.2f [get_property $pin arrival_max_rise]]] "\t"]
    }
}

# clock arrival at the view's clock pins, after the port driver
if {$side eq "view"} {
    foreach clock [all_clocks] {
        set pin [get_pins u_block/[get_full_name [get_property $clock sources]]]
        puts $handle [join [list clock [get_name $clock] [format %.2f [get_property $pin arrival_min_rise]] \
            [format %.2f [get_property $pin arrival_max_rise]]] "\t"]
    }
}
close $handle
puts "view timing: $side $corner written to $out_dir/${side}_$corner.tsv"
