# ----------------------------------------------------------------------------
# picture.tcl  Layout picture for the README
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Without an area the offscreen window has no size yet and no image is
# written, so the die is named.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]

# The rails and the power mesh would hide the floorplan, so the picture
# shows the SRAMs, the placed cells and the signal wiring on M3 and M4.
gui::set_display_controls "Layers/*" visible true
foreach layer {M1 V1 M2 V2 V3 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/*" visible true
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "no picture written to $::env(PICTURE_PNG)"
}
