source $::env(FLOW_DIR)/init.tcl
source $::env(FLOW_DIR)/report.tcl
load_design
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_PLACE)

# WIDE INPUTS
# Synthesis strings the loads of a wide input along a chain of buffers, and lnk_hrsp_valid
# reached its 512 answer data registers through six of them in a row. Each input whose
# buffers feed more than 64 loads loses them and gets a tree instead, whose buffers each
# drive at most 24 loads clustered by location.
proc buffered_loads {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [buffered_loads [[$inst findITerm Y] getNet]] inner_buffers inner_loads
      lappend buffers {*}$inner_buffers
      lappend loads {*}$inner_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the loads in halves across their wider spread until each group has at most size.
proc cluster_loads {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set points {}
  foreach iterm $loads { lappend points [list $iterm {*}[iterm_point $iterm]] }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [cluster_loads [lrange $sorted $half end] $size]]
}

proc build_fanout_tree {net name} {
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= 24} break
    set index 0
    foreach group [cluster_loads $loads 24] {
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [iterm_point $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set point [list [ord::dbu_to_microns [expr {round($x / [llength $group])}]] [ord::dbu_to_microns [expr {round($y / [llength $group])}]]]
      set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins $pins -location $point \
        -buffer_name fanout_${name}_${level}_$index -net_name fanout_${name}_${level}_$index
      incr index
    }
    incr level
  }
  return $level
}

set block [ord::get_db_block]
set held {clk_core clk_mem pclk scan_clk rst_core_n rst_mem_n presetn scan_en test_mode}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $held} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lassign [buffered_loads $net] buffers loads
  if {[llength $loads] <= 64} continue
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
  }
  set name [regsub -all {[][]} [$bterm getName] _]
  set levels [build_fanout_tree $net $name]
  puts "FANOUT [$bterm getName]: [llength $buffers] chain buffers replaced by a tree of $levels levels over [llength $loads] loads"
}

estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets its own buffer beside the pin, so that the outside load and
# driver see one cell and the register behind it can move.
buffer_ports -inputs -outputs

# TEST INPUTS
# buffer_ports skips inputs held by case analysis, and the electrical repair skips their
# nets. scan_en (every SE pin) and test_mode switch in test, so they get a port buffer by
# hand and the case analysis is lifted while the nets are repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach port {scan_en test_mode} {
  set pin [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set x [expr {[ord::dbu_to_microns [$pin xMax]] + 1.0}]
  set y [ord::dbu_to_microns [$pin yMin]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name input_$port -location [list $x $y]
}

# ELECTRICAL REPAIR
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SETUP REPAIR
# Repaired at the slow corner with the derates of the SDC, on a legalized placement and
# with 25 ps to spare, so that the final legalization costs no slack. Hold waits for the
# clock tree.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_utilization 75
global_connect
write_db $::env(OUTPUT_DB)

estimate_parasitics -placement
report_figures repair
