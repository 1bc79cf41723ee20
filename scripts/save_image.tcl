# =============================================================================
# save_image.tcl : layout picture of a database
# =============================================================================

read_db $::env(IMAGE_ODB)

# The picture is drawn by the GUI in offscreen mode. Macros, cells and
# blockages are shown, with IMAGE_HIGHLIGHT highlighted. IMAGE_WIRES=1 adds
# the routed wires, and IMAGE_HEATMAP names a heat map to lay over them.
# IMAGE_LAYERS keeps only the layers listed, and IMAGE_NETS highlights the
# nets that match it.
set ::image_wires   [expr { [info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES) }]
set ::image_heatmap [expr { [info exists ::env(IMAGE_HEATMAP)] ? $::env(IMAGE_HEATMAP) : "" }]

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible $::image_wires
  gui::set_display_controls "Nets/*" visible $::image_wires
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::image_heatmap ne ""} {
    gui::set_display_controls "Heat Maps/$::image_heatmap" visible true
  }
  if {[info exists ::env(IMAGE_LAYERS)]} {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(IMAGE_LAYERS) {
      gui::set_display_controls "Layers/$layer" visible true
    }
  }
  if {[info exists ::env(IMAGE_NETS)]} {
    select -type Net -name $::env(IMAGE_NETS) -highlight 1
  }
  if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
    select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 0
  }
  # IMAGE_AREA (x0 y0 x1 y1 in um) draws a part of the die at a finer scale
  if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -resolution 0.05 $::env(IMAGE_PNG)
  } else {
    save_image -resolution 0.25 $::env(IMAGE_PNG)
  }
} false
