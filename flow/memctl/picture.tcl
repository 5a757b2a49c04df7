# Placement picture of a routed database: cells, SRAMs and pins, and the top straps on request

read_db $::env(MEMCTL_DATABASE)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # the supply straps on the top layers, where the added ones lie
  if {[info exists ::env(MEMCTL_STRAPS)]} {
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Layers/TopMetal2" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
  }
  save_image -resolution $::env(MEMCTL_UM_PER_PIXEL) $::env(MEMCTL_PICTURE)
} false
