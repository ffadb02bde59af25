# Layout picture of one DEF, drawn offscreen

set platform_dir $::env(FLOW_PLATFORM)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Display controls exist only in the window, so the drawing runs inside it.
proc draw_picture {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach layer [split $::env(PICTURE_LAYERS) ,] {
        gui::set_display_controls "Layers/$layer" visible true
    }
    set area {}
    if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
        set area [list -area [split $::env(PICTURE_AREA) ,]]
    }
    save_image {*}$area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show draw_picture false
