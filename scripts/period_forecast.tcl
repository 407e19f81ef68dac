# Setup of a routed netlist and its parasitics at another core period, at one corner, with the
# functional constraints: failing endpoints by unit, port groups against their budgets, hold
# buffers on failing paths, and the worst paths. It builds nothing; it forecasts what a speed
# grade asks of a layout before any layout is run.
#   NETLIST, SPEF: the routed block; CORE_PERIOD_PS: the period to time; CORNER: ss (default)
#   CRITICAL_PS: endpoints under this setup slack are counted (default 0, the failing ones)
#   OUT_DIR: where the report goes; CAPTURE_MACRO: the capture RAM (default fakeram_256x64)
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform $::env(PLATFORM_DIR)
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set out_dir $::env(OUT_DIR)
set capture_macro fakeram_256x64
if {[info exists ::env(CAPTURE_MACRO)] && $::env(CAPTURE_MACRO) ne ""} {
    set capture_macro $::env(CAPTURE_MACRO)
}
set macro_masters [list $capture_macro fakeregfile_128x64]
file mkdir $out_dir

source scripts/corner_liberty.tcl
read_verilog $::env(NETLIST)
link_design quarto_ace

check_timing_views
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set period $::env(CORE_PERIOD_PS)
set report [open $out_dir/forecast_${period}_$corner[expr {[info exists ::env(CRITICAL_PS)] ? "_under_$::env(CRITICAL_PS)" : ""}].txt w]
proc out {line} {
    puts $line
    puts $::report $line
}
proc ps {time} {
    return [format %.1f $time]
}

# the unit of a pin or instance: the first part of its hierarchical name
proc unit_of {name} {
    set first [lindex [split $name .] 0]
    if {$first eq $name} {
        set kind [regsub {[_0-9].*$} $name {}]
        return [expr {$kind eq "" ? "other" : "$kind*"}]
    }
    return [regsub {\[\d+\]$} $first {[*]}]
}

out "forecast: core_clk at $period ps, corner $corner, functional constraints"

# every endpoint under the critical slack, its worst path
set critical [expr {[info exists ::env(CRITICAL_PS)] ? $::env(CRITICAL_PS) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $critical]
array set count {}
array set wns {}
array set tns {}
array set holds {}
set hold_buffers {}
set worst_lines {}
foreach path $paths {
    if {[llength $worst_lines] < 20} {
        lappend worst_lines [format "  %8s ps  %s -> %s" [ps [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [expr {[get_property [get_property $path endpoint] is_port] ? "port $endpoint" : [unit_of $endpoint]}]
    set slack [get_property $path slack]
    if {![info exists count($unit)]} {
        set count($unit) 0
        set wns($unit) $slack
        set tns($unit) 0.0
        set holds($unit) {}
    }
    incr count($unit)
    set tns($unit) [expr {$tns($unit) + $slack}]
    if {$slack < $wns($unit)} {
        set wns($unit) $slack
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[string match hold* $inst] && [get_property $pin direction] eq "output"} {
            if {[lsearch -exact $holds($unit) $inst] < 0} {
                lappend holds($unit) $inst
            }
            if {[lsearch -exact $hold_buffers $inst] < 0} {
                lappend hold_buffers $inst
            }
        }
    }
}
set failing [llength $paths]
out [format "endpoints under %s ps of setup slack: %d, hold buffers on their worst paths: %d" $critical $failing [llength $hold_buffers]]
out [format "%-24s %9s %10s %11s %12s" unit endpoints "worst ps" "total ps" "hold buffers"]
foreach unit [lsort [array names count]] {
    out [format "%-24s %9d %10.1f %11.1f %12d" $unit $count($unit) $wns($unit) $tns($unit) [llength $holds($unit)]]
}

# port groups: the worst setup slack into or out of each
out "port groups, worst setup slack:"
set groups {
    "cap inputs" {cap_valid cap_first cap_id[*] cap_basis_i[*] cap_basis_q[*] cap_target_i[*] cap_target_q[*]} input
    "cap outputs" {cap_req cap_job cap_req_id[*]} output
    "coef_ready" {coef_ready} input
    "coef outputs" {coef_valid coef_job coef_last coef_index[*] coef_i[*] coef_q[*]} output
    "reg inputs" {reg_req reg_write reg_addr[*] reg_wdata[*]} input
    "reg outputs" {reg_ack reg_error reg_rdata[*]} output
    "scan inputs" {scan_in[*]} input
    "scan outputs" {scan_out[*]} output
}
foreach {group names direction} $groups {
    set ports [get_ports -quiet $names]
    if {![llength $ports]} {
        error "port group $group matches no port"
    }
    if {$direction eq "input"} {
        set path [find_timing_paths -from $ports -path_delay max]
    } else {
        set path [find_timing_paths -to $ports -path_delay max]
    }
    if {![llength $path] || [catch {get_property $path slack} slack] || $slack eq ""} {
        out [format "  %-22s no path" $group]
        continue
    }
    out [format "  %-22s %8s ps  %s -> %s" $group [ps [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the worst paths, one an endpoint; path objects do not outlive the next search, so these lines
# were written in the first pass
out "worst paths:"
foreach line $worst_lines {
    out $line
}

# cells and SLVT cells by unit
array set cells {}
array set slvt {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        continue
    }
    set unit [unit_of [get_full_name $inst]]
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set slvt($unit) 0
    }
    incr cells($unit)
    if {[string match *_SL $master]} {
        incr slvt($unit)
    }
}
out "cells by unit (SLVT):"
foreach unit [lsort [array names cells]] {
    out [format "  %-22s %7d %6d" $unit $cells($unit) $slvt($unit)]
}
close $report
