source $::env(FLOW_DIR)/init.tcl
load_design

# ECO REGION
# A window around the changed register, with the cells that the ECO added selected.
proc draw_eco {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [[$block findInst $::env(ECO_REGISTER)] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set half 6.0
  set area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]

  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst [$block getInsts] {
    if {[string match eco1* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
  }
  gui::highlight_inst $::env(ECO_REGISTER) 1
  save_image -area $area -resolution 0.02 $::env(IMAGE_FILE)
}

gui::show "draw_eco" false
