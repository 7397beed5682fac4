# usage: ODB=DESIGN.odb PICTURE=OUT.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/top_picture.tcl
# Placement picture of the top: macros, cells, pins, no supply or signal wiring. The units
# of the band are coloured by their names so that their places can be judged.
read_db $::env(ODB)

proc draw_layout {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  set groups {
    u_alloc* 1 u_line_table* 2 u_victim* 3 u_sched* 4 g_port* 5 g_slice*u_spill* 6
    wb_data* 7 wb_mask* 7 dsp_* 0 slice_valid* 0 u_apb* 6 u_core_regs* 4 u_credit* 2
  }
  foreach {pattern color} $groups {
    select -type Inst -name $pattern -highlight $color
  }
  gui::clear_selections
  gui::fit
  save_image -resolution 0.15 $::env(PICTURE)
}

gui::show draw_layout false
