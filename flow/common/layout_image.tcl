# Picture of a block (LAYOUT_ODB) for the documents, written to LAYOUT_IMAGE.
read_db $::env(LAYOUT_ODB)

proc draw_layout {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true

  # port buffers, banks, valid bits, beat registers and spares in highlight colours
  set group 0
  foreach pattern {g_port* g_bank* u_valid* beat_* spare_*} {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  gui::clear_selections
  gui::fit
  save_image -resolution 0.08 $::env(LAYOUT_IMAGE)
}

gui::show draw_layout false
