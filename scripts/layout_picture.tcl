# run in openroad: PICTURE_DEF and PICTURE_PNG from the environment, PICTURE_LAYERS to show metal
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set capture_macro fakeram_256x64
if {[info exists ::env(CAPTURE_MACRO)] && $::env(CAPTURE_MACRO) ne ""} {
    set capture_macro $::env(CAPTURE_MACRO)
}
foreach master [list $capture_macro fakeregfile_128x64] {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only, unless layers are asked for
set shown {}
if {[info exists ::env(PICTURE_LAYERS)]} {
    set shown $::env(PICTURE_LAYERS)
}
set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}
lappend options -display_option {Blockages/Routing false}
save_image -width $width {*}$options $::env(PICTURE_PNG)
