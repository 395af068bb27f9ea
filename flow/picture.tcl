# Placement density picture

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(MRB_DEF)

# Draw the memories, the M7 straps and band, and the cell density over the rows
# The display controls act only inside the viewer, so the drawing runs there without a window.
gui::show [join [list \
  {gui::set_display_controls "Layers/*" visible false} \
  {gui::set_display_controls "Layers/M7" visible true} \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Nets/Power" visible true} \
  {gui::set_display_controls "Nets/Ground" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Heat Maps/Placement Density" visible true} \
  {gui::fit} \
  "save_image -width 600 $::env(MRB_IMAGE)"] "\n"] false
puts "picture: wrote $::env(MRB_IMAGE)"
