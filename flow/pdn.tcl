source flow/setup.tcl
open_design scan_swap
source_hook pdn

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# The macro grids give up on every layer that a blockage crosses, so the trunk blockages
# are lifted while the grid is built and put back after it.
set block [ord::get_db_block]
set trunk {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend trunk [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}

# Rails, M8 straps and M9 straps as pins. Each M8 strap lies between two rails, since one
# laid over a rail stops the stacks of the rails beside it.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.1 -spacing 0.71 -pitch 10.8 -offset 5.805 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER

# One cut column per stack keeps its M7 landing on a single free track. The cut pitch
# keeps V6 cuts 45 nm apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Capture RAMs whose keep-out the floorplan stretched to the grades' stack get a grid of their
# own with that keep-out, so that the core straps stop where they stop in the grades.
set dbu [$block getDbUnitsPerMicron]
set capture_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $macro_masters 0]} {
        set keepout [$inst getHalo]
        lappend capture_keepouts [lmap side [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] \
            {expr {$side / double($dbu)}}]
    }
}
set capture_keepouts [lsort -unique $capture_keepouts]
if {[llength $capture_keepouts] != 1} {
    error "the capture RAMs have different keep-outs: $capture_keepouts"
}
set capture_keepout [lindex $capture_keepouts 0]

if {$capture_keepout eq {2.0 2.0 2.0 2.0}} {
    define_pdn_grid -name macros -macro -cells $macro_masters -halo {2 2 2 2} -voltage_domains Core
    add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1 -cut_pitch {0.078 0.078}
} else {
    define_pdn_grid -name macros -macro -cells [lrange $macro_masters 1 end] -halo {2 2 2 2} -voltage_domains Core
    add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1 -cut_pitch {0.078 0.078}
    define_pdn_grid -name capture -macro -cells [lindex $macro_masters 0] -halo $capture_keepout -voltage_domains Core
    add_pdn_connect -grid capture -layers {M4 M9} -max_columns 1 -cut_pitch {0.078 0.078}
}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

foreach box $trunk {
    odb::dbObstruction_create $block {*}$box
}

save_checkpoint pdn
