# Picture of a layout from its DEF (open viewer, offscreen)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Physical/*" visible false
# optional heat map, such as "Estimated Congestion (RUDY)" or "Placement Density"
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP) ne ""} {
  gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
