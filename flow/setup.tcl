proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [setting THREADS 4]

set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [setting BUILD_DIR build/quarto_ace]
set sdc_file [setting SDC constraints/func.sdc]
set macro_masters [list [setting CAPTURE_MACRO fakeram_256x64] fakeregfile_128x64]
set fill_masters {}
foreach vt {R L SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# M9 supply straps, VDD then VSS, centres at offset + k * pitch. Every centre lies on the
# first free M7 track after a reserved one (0.080 + 0.192 k um), where the via stacks land.
# The compact outline carries about 30% more current per unit area, so its straps stand
# closer, and its first and last straps stand about 3 um inside the edges, as in the grades,
# so that abutted copies keep their straps apart.
set floorplan_style [setting FLOORPLAN row]
set strap_width 1.6
set strap_spacing 1.088
if {$floorplan_style eq "compact"} {
    set strap_pitch 5.568
    set strap_offset 3.920
} else {
    set strap_pitch 7.488
    set strap_offset 3.344
}
file mkdir $build_dir/reports

# kit views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Logic is LVT with SLVT where a path needs it. RVT views are left out, because repair
# otherwise swaps cells to the slower RVT twins. The RVT LEF stays for the tap cells.
# Stages before the clock tree time the slow corner only; from the tree on a stage sets
# timing_corners to {ss ff}. The macros have a typical view alone, read into every corner.
if {![info exists timing_corners]} {
    set timing_corners ss
}
set corner_libraries {}
foreach corner $timing_corners {
    set files {}
    set process [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]] 0]
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters {
        lappend files $platform/lib/NLDM/$master.lib
    }
    dict set corner_libraries $corner $files
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    dict for {corner files} $corner_libraries {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [dict get $corner_libraries $timing_corners] {
        read_liberty $file
    }
}

proc open_design {previous} {
    if {$previous eq ""} {
        read_verilog [setting NETLIST $::build_dir/synth.v]
        link_design quarto_ace
    } else {
        read_db $::build_dir/$previous.odb
    }
    read_sdc $::sdc_file
    source $::platform/setRC.tcl

    # The scan_out gates pass a chain only while scan_en is high, and scan_en is constant in
    # both sign-off modes, so the arc from scan_en through them is never a path.
    set scan_out_gates [get_cells -quiet scan_out_gate_*]
    if {[llength $scan_out_gates]} {
        set_disable_timing -from B -to Y $scan_out_gates
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
}

# tool-specific settings of a stage stay outside flow/
proc source_hook {stage} {
    set hook_dir [setting HOOK_DIR ""]
    if {$hook_dir ne "" && [file exists $hook_dir/$stage.tcl]} {
        source $hook_dir/$stage.tcl
    }
}

proc save_checkpoint {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}
