source flow/setup.tcl
open_design scan_stitch
source_hook detail_place

# port buffers
# Under the sign-off aim the repairs leave an input alone whose outside the constraints
# give, so every input that still meets logic other than a buffer or the data pin of a
# flip-flop gets a buffer here (the scan input counts as logic at sign-off).
# An input whose load lies more than 50 um from the pin gets one too. The Liberty view can
# give such a net only as a lumped pin load, which made the reset input's setup arc 8 ps
# pessimistic at 113 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set logic 0
    foreach iterm [$net getITerms] {
        set load "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && ![regexp {^(BUF[^/]*/A|SDF[^/]*/D|DFF[^/]*/D)$} $load]} {
            incr logic
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$distance > 50 * $dbu} {
            incr logic
        }
    }
    if {$logic == 0} {
        continue
    }
    set pattern [string map {[ \\[ ] \\]} [$net getName]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $pattern] -buffer_name port_buffer]
    set_dont_touch $buffer
    incr port_buffers
}
puts "port buffers added: $port_buffers"

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# slow corner, with the derates and uncertainty of the SDC and ideal clocks
estimate_parasitics -placement
set report $build_dir/reports/detail_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
report_design_area >> $report

write_verilog $build_dir/detail_place.v
save_checkpoint detail_place
