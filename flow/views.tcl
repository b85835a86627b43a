source $::env(FLOW_DIR)/init.tcl
load_design
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The timing model would count the SDC's port driver into every arc, and the integrator's
# own driver would then come on top, so the inputs are driven ideally here.
set_drive 0 [all_inputs]

# VIEWS
# One corner is loaded in each session, because with several the fast view takes the
# slow corner's clock-to-output delays.
if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_VIEW)
} else {
  write_timing_model -library_name $::env(VIEW_NAME) $::env(OUTPUT_VIEW)
}
