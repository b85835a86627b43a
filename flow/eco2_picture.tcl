source $::env(FLOW_DIR)/init.tcl
load_design

# LOOKUP QUARTER
# The north-west quarter with the lookup macros. The gates are highlighted in one colour,
# the held-set flops in a second and the copied cone and its buffers in a third.
proc draw_eco {} {
  set block [ord::get_db_block]
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_lookup.g_macro_gate* $name]} {
      gui::highlight_inst $name 0
    } elseif {[string match u_lookup.*held_* $name]} {
      gui::highlight_inst $name 1
    } elseif {[string match eco2* $name]} {
      gui::highlight_inst $name 2
    }
  }
  save_image -area {0 118.8 118.8 237.6} -resolution 0.1 $::env(IMAGE_FILE)
}

gui::show "draw_eco" false
