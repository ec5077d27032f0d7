source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# the view is set up inside the window, which the display controls need
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer $::env(PICTURE_LAYERS) { gui::set_display_controls "Layers/$layer" visible true }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible $::env(PICTURE_SUPPLIES)
  gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_SUPPLIES)
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $::env(PICTURE_SUPPLIES)
  if {$::env(PICTURE_HEATMAP) ne ""} { gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true }
  # instances whose names match the pattern stand out in the highlight colour
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) $::env(PICTURE_PNG)
  } else {
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
  }
  gui::hide
} false
