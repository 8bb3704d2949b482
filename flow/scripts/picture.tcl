# Layout picture from the hand-off DEF
set platform $::env(TRC_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_IN)

# cells, macros and signal wires, without the supply grid
# The display settings act only in the window, so they run in it.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  save_image -width 1200 $::env(PNG_OUT)
} false
