# Hold buffers off setup-critical paths
# Hold repair pads the net where the short paths and the long ones still share a wire. Where a
# chain of hold buffers then stands on a path within hold_critical of failing setup, the loads
# of the chain's end that do not need its delay are fed from ahead of the chain: a load that
# ends a path is moved there, and a gate whose output fans out to loads of both kinds is copied,
# the copy taking the loads that do not need the delay.

proc hold_chains {} {
    set chains {}
    foreach inst [$::block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match hold* [$driver getName]]} {
            continue
        }
        set chain [list $inst]
        while 1 {
            set output [[[lindex $chain end] findITerm Y] getNet]
            set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1 || ![string match hold* [[[lindex $loads 0] getInst] getName]]} {
                break
            }
            lappend chain [[lindex $loads 0] getInst]
        }
        lappend chains $chain
    }
    return $chains
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc setup_slack {iterm} {
    return [get_property [pin_of $iterm] slack_max]
}

proc hold_slack {iterm} {
    return [get_property [pin_of $iterm] slack_min]
}

proc critical_hold_buffers {limit} {
    set count 0
    foreach chain [hold_chains] {
        foreach inst $chain {
            if {[setup_slack [$inst findITerm Y]] < $limit} {
                incr count
            }
        }
    }
    return $count
}

# chain delay at the fast corner, by the early arrivals at its two ends
proc chain_delay {chain} {
    set in [pin_of [[lindex $chain 0] findITerm A]]
    set out [pin_of [[lindex $chain end] findITerm Y]]
    return [expr {min([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                       [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
}

proc split_hold_chains {setup_limit hold_margin} {
    set moved 0
    set copies 0
    set index 0
    foreach chain [hold_chains] {
        set end [[[lindex $chain end] findITerm Y] getNet]
        if {[setup_slack [[lindex $chain end] findITerm Y]] >= $setup_limit} {
            continue
        }
        set stem [[[lindex $chain 0] findITerm A] getNet]
        set delay [chain_delay $chain]
        foreach load [lmap iterm [$end getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
            if {[setup_slack $load] >= $setup_limit} {
                continue
            }
            set gate [$load getInst]
            set outputs [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {[llength $outputs] == 0 || [[$gate getMaster] isSequential]} {
                # the load ends the path
                if {[hold_slack $load] - $delay >= $hold_margin} {
                    $load disconnect
                    $load connect $stem
                    incr moved
                }
                continue
            }
            if {[llength $outputs] != 1} {
                continue
            }
            set fanout [[lindex $outputs 0] getNet]
            set free {}
            foreach iterm [$fanout getITerms] {
                if {[$iterm isInputSignal] && [hold_slack $iterm] - $delay >= $hold_margin} {
                    lappend free $iterm
                }
            }
            if {![llength $free]} {
                continue
            }
            set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $free] == [llength [lmap iterm [$fanout getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
                # no load of the gate needs the delay
                $load disconnect
                $load connect $stem
                incr moved
                continue
            }
            set copy [odb::dbInst_create $::block [$gate getMaster] hold_split_$index]
            set net [odb::dbNet_create $::block hold_split_net_$index]
            incr index
            $copy setLocation {*}[$gate getLocation]
            $copy setPlacementStatus PLACED
            foreach iterm $inputs {
                set pin [$copy findITerm [[$iterm getMTerm] getName]]
                $pin connect [expr {$iterm eq $load ? $stem : [$iterm getNet]}]
            }
            [$copy findITerm [[[lindex $outputs 0] getMTerm] getName]] connect $net
            foreach iterm $free {
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }

        # a chain left without loads goes
        set loads [lmap iterm [$end getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
            foreach inst [lreverse $chain] {
                set net [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
    }
    return [list $moved $copies]
}
