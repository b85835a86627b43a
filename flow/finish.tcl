# LIBRARIES AND CORNERS
define_corners ss ff
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) { read_liberty -corner ss $lib }
foreach lib $::env(FF_LIB_FILES) { read_liberty -corner ff $lib }
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/report.tcl

proc dict_value {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0}]
}

# Worst and total slack and failing endpoints of each capture clock, setup and hold, at
# each corner.
proc report_corners {stage} {
  foreach scene {ss ff} {
    foreach {side check} {max setup min hold} {
      set worst {}
      set total {}
      set failing {}
      foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq "NULL" || $clock eq ""} continue
        set name [get_name $clock]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
      }
      foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max 0] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq "NULL" || $clock eq ""} continue
        set name [get_name $clock]
        dict incr failing $name
        dict set total $name [expr {[get_property $path slack] + [dict_value $total $name]}]
      }
      foreach name [lsort [dict keys $worst]] {
        puts [format "FIGURE %s %s %s %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" $stage $scene $check $name \
          [dict get $worst $name] [dict_value $total $name] [dict_value $failing $name]]
      }
    }
  }
}

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
set block [ord::get_db_block]
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# AREA
# Fill is left out of the cell count and the utilization.
set count {cells 0 taps 0 fill 0}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[string match FILLER* [$master getName]] ? "fill" : ([string match TAPCELL* [$master getName]] ? "taps" : "cells")}]
  if {[$master isBlock]} { set kind macros }
  dict incr count $kind
  if {$kind ne "fill"} { set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}] }
}
puts [format "FIGURE final cells %d (and %d taps, %d fill)" [dict get $count cells] [dict get $count taps] [dict get $count fill]]
puts [format "FIGURE final utilization_pct %.1f" [expr {100 * $area / [polygon_area [$block getCoreAreaPolygon]]}]]

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
# The database takes its name only once the reports are done, so that a failed run is
# never taken for a finished one.
write_db $::env(OUTPUT_DB).partial
write_def $::env(OUTPUT_DEF)
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $::env(OUTPUT_NETLIST)

# EXTRACTED TIMING
# One SPEF, read for each corner so that both are annotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_DB)].spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_corners final
file mkdir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $::env(REPORT_DIR)/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $::env(REPORT_DIR)/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/final_electrical.rpt
report_clock_skew -setup -digits 1

# SHIFT MODE
# The shift constraints are read over the functional ones, whose clocks then reach no
# register.
# scan_en stays free, as in the global route stage, so that gated registers are timed.
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
report_corners shift
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $::env(REPORT_DIR)/final_shift_hold.rpt
file rename -force $::env(OUTPUT_DB).partial $::env(OUTPUT_DB)
