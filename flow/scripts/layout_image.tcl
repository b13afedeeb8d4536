# Placement picture of a database, units in highlight colours, power nets hidden.
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(IMAGE_DB)

proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  if {![info exists ::env(IMAGE_ROUTING)] || !$::env(IMAGE_ROUTING)} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # CONGESTION MAP
  # RUDY is estimated from the nets' bounding boxes, so it needs no global route in this session.
  if {[info exists ::env(IMAGE_HEATMAP)] && $::env(IMAGE_HEATMAP)} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -width 1000 $::env(IMAGE_PNG)
    return
  }

  # UNIT COLOURS
  set group 0
  foreach pattern {g_lane* u_givens_coef* u_sequencer* u_in_unpack* u_budget* u_bus_stage* u_out_pack* u_regs*} {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}] $::env(IMAGE_PNG)
}

# The picture is drawn offscreen, so no display is needed.
gui::show "draw_layout" false
