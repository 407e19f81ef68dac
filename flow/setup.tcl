set_thread_count 4

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [setting BUILD_DIR build/quarto_ace]
set sdc_file [setting SDC constraints/func.sdc]
set macro_masters {fakeram_256x64 fakeregfile_128x64}

# M9 supply straps, VDD then VSS, centres at offset + k * pitch. Every centre lies on the
# second M7 track after a reserved one (0.080 + 0.192 k um), where the via stacks land.
set strap_width 1.6
set strap_spacing 1.088
set strap_pitch 7.488
set strap_offset 3.344
file mkdir $build_dir/reports

# kit views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# slow corner only; the macros have a typical view alone
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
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
