# Layout picture of the hand-off layout
set platform $::env(TRC_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_IN)

# cells and macros without the supply grid, about 500 pixels tall
# The display settings act only in the window, so they run in it.
set height [expr {[[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set ::picture_resolution [expr {$height / 500}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution $::picture_resolution $::env(PNG_OUT)
} false
