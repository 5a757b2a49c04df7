# Placement picture of a routed database: cells, SRAMs and pins

read_db $::env(MEMCTL_DATABASE)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(MEMCTL_UM_PER_PIXEL) $::env(MEMCTL_PICTURE)
} false
