set process [string toupper $corner]
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# a cell without a timing view, such as the capture RAM of another configuration, would be
# timed as a black box
proc check_timing_views {} {
    set missing {}
    foreach master [lsort -unique [lmap cell [get_cells *] {get_property $cell ref_name}]] {
        if {![llength [get_lib_cells -quiet */$master]] && ![string match TAPCELL* $master]} {
            lappend missing $master
        }
    }
    if {[llength $missing]} {
        error "no timing view of $missing"
    }
}
