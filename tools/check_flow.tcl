source flow/setup.tcl
read_db $env(CHECK_DB)

# under the run's no-guess rule a constraint that matches nothing stops here
read_sdc $env(SDC)

# SRAMs without a clock
# In the shift mode test_mode closes every SRAM clock gate, so the SRAMs see no clock and
# their inputs, and register inputs that only their outputs feed, have nothing to be timed
# against. Those endpoints, and no other, may stand unconstrained, and only where every
# clock pin of the SRAM carries no clock.
set stopped_srams {}
foreach cell [get_cells -filter "is_memory==1"] {
    set clocked 0
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        if {[llength [get_property $pin clocks]]} {
            set clocked 1
        }
    }
    if {!$clocked} {
        lappend stopped_srams [string map {\\ {}} [get_full_name $cell]]
    }
}

set listing $build_dir/logs/unconstrained_[file rootname [file tail $env(SDC)]].txt
check_run -allow STA-9764
check_setup -verbose -unconstrained_endpoints > $listing
set input [open $listing]
set at_stopped_srams 0
set others {}
foreach line [split [read $input] "\n"] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> instance pin]} {
        continue
    }
    if {[string map {\\ {}} $instance] in $stopped_srams} {
        incr at_stopped_srams
        continue
    }

    # a register input fed by the SRAMs without a clock alone
    set fed_by_stopped 0
    set endpoint [get_pins -quiet $instance/$pin]
    if {[llength $endpoint] == 1} {
        set fed_by_stopped 1
        foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
            if {[get_property $start is_port] \
                    || [string map {\\ {}} [get_full_name [get_cells -of_objects $start]]] ni $stopped_srams} {
                set fed_by_stopped 0
            }
        }
    }
    if {$fed_by_stopped} {
        incr at_stopped_srams
    } else {
        lappend others $instance/$pin
    }
}
close $input
if {[llength $others]} {
    error "[llength $others] unconstrained endpoints outside the SRAMs without a clock, first [lindex $others 0]"
}
set untimed "endpoints at or behind the [llength $stopped_srams] SRAMs without a clock, left untimed: $at_stopped_srams"
puts $untimed

# every register clocked, every endpoint constrained, every supply pin joined
# With SRAMs stopped the router's own check of untimed ends would count their endpoints too,
# so the list above, which holds every unconstrained endpoint, stands in for it.
if {$at_stopped_srams} {
    check_run -note [list timed pass $untimed] {clocked power_grid}
} else {
    check_run {clocked timed power_grid}
}
