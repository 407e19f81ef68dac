set view $::env(VIEW)
if {$view eq "liberty"} {
    set timing_corners $::env(VIEW_CORNER)
}
set ::clock_tree_built 1
source flow/setup.tcl
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
    open_design final
    set lef $views_dir/quarto_ace.lef
    write_abstract_lef -bloat_occupied_layers $lef.tmp

    # The top level routes its sample trunk on every third M7 track, x = 0.016 + 0.192 k um,
    # so the M7 obstruction is cut into strips over the two tracks between them. A strip ends
    # at the edges of those tracks' wires, which leaves a trunk wire its spacing on both sides.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set strips {}
    for {set x 0.064} {$x < $width} {set x [expr {$x + 0.192}]} {
        lappend strips [format "      RECT %.3f 0.000 %.3f %.3f ;" $x [expr {min($x + 0.096, $width)}] $height]
    }
    set input [open $lef.tmp]
    set output [open $lef w]
    set in_m7 0
    set in_obs 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set in_m7 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set in_m7 [expr {$layer eq "M7"}]
            puts $output $line
            if {$in_m7} {
                puts $output [join $strips "\n"]
            }
            continue
        }
        if {$in_m7 && [regexp {^\s*(RECT|POLYGON)} $line]} {
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $lef.tmp
} elseif {$view eq "liberty"} {
    # Each corner is written in a session of its own, because with several loaded the fast
    # view takes the slow clock-to-output. The constraints lose set_driving_cell, which
    # would add the port driver's delay to every arc.
    set sdc_file $views_dir/func_undriven.sdc
    set input [open [setting SDC_FUNC constraints/func.sdc]]
    set output [open $sdc_file w]
    while {[gets $input line] >= 0} {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $output $line
        }
    }
    close $input
    close $output

    open_design final
    read_spef $build_dir/final.spef
    source_hook views
    write_timing_model -library_name quarto_ace_$timing_corners $views_dir/quarto_ace_$timing_corners.lib
} else {
    set mode [setting VIEW_MODE func]
    set sdc_file constraints/$mode.sdc
    open_design final
    read_spef $build_dir/final.spef
    write_sdc $views_dir/quarto_ace_$mode.sdc
}
