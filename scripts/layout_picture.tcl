# PNG of a placed DEF, drawn by openroad under QT_QPA_PLATFORM=offscreen

# Environment: PICTURE_LEFS (technology LEF first), PICTURE_DEF, PICTURE_PNG
# and optionally PICTURE_WIDTH in pixels.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set picture_width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set picture_width $::env(PICTURE_WIDTH)
}
set picture_file [file normalize $::env(PICTURE_PNG)]

# Cells, macros, pins and blockages, without the supply straps
proc draw_picture {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::fit
  save_image -width $::picture_width $::picture_file
}

gui::show draw_picture false
if {![file exists $picture_file]} {
  error "no picture written to $picture_file"
}
