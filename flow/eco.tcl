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
set_dont_use $::env(DONT_USE_PLACE)
set_dont_use *_ASAP7_75t_SL
set block [ord::get_db_block]
# No global route is needed here: the edit times the extracted wires, and the ECO route
# (flow/eco_route.py) gives guides to the nets that it changed.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} { error "the database holds no detailed routes" }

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

# EXTRACTED PARASITICS
# The routed wires are extracted and the SPEF is read for each corner, as the sign-off
# run does, so that the repair below sees the slack that it will judge. Extraction
# rewrites every wire and drops the router's patches: the fifth full pass's routed
# database had 154,694, its patched database none, and the sign-off DRC found the M2
# enclosure of V1 broken all over the die. It therefore runs in a session of its own,
# which writes only the SPEF.
file mkdir $::env(ECO_DIR)
set spef $::env(ECO_DIR)/routed.spef
exec openroad -no_splash -exit $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
read_spef -corner ss $spef
read_spef -corner ff $spef
report_corners eco_routed

# CELLS BEFORE THE ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set touched {}

# TAP BALANCE
# The delay buffers ahead of each core branch driver were set on placement estimates. On
# the extracted wires each region gets the number that minimizes the core skew, the
# latest less the earliest arrival over all core sinks, which is the quantity that the
# specification limits; ties go to the lower insertion, then to fewer buffers. On the
# fifth full pass's routed database an added buffer moved its region by 27.6 to 27.7 ps
# and a removed one by 31.6 to 32.1 ps, so 28 and 32 ps are assumed. The fifth full pass
# balanced the regions' mean arrivals instead: the merge region, 15 ps early, took a
# whole buffer and became the latest, and the core skew was 84.7 ps. The buffers
# sit beside the root, so their own wires are short and the missing parasitics of the
# new nets are small.
set branch_driver {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_core_(?:gate_)?([a-z]+)$} [$inst getName] -> name] && $name ne "root"} {
    dict set branch_driver [$inst getName] $name
  }
}

proc clock_region {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[dict exists $::branch_driver [$inst getName]]} { return [dict get $::branch_driver [$inst getName]] }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc region_means {} {
  set values {}
  set region_of_net {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk_core"} continue
    dict for {pin corners} $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {![dict exists $region_of_net [$net getName]]} { dict set region_of_net [$net getName] [clock_region $net] }
      set region [dict get $region_of_net [$net getName]]
      if {$region ne ""} { dict lappend values $region [expr {[dict get $corners ss] * 1e12}] }
    }
  }
  return [dict map {name times} $values { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

# {region {least most}}: the earliest and the latest arrival in ps of the core sinks of
# each region at the slow corner, each sink's latest edge as the clock check reads it.
proc region_extremes {} {
  sta::worst_slack_cmd max
  set found {}
  set region_of_net {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set latest ""
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      lassign $key clock corner
      if {$clock ne "clk_core" || $corner ne "ss"} continue
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    if {$latest eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $region_of_net [$net getName]]} { dict set region_of_net [$net getName] [clock_region $net] }
    set region [dict get $region_of_net [$net getName]]
    if {$region eq ""} continue
    set time [expr {$latest * 1e12}]
    if {![dict exists $found $region]} {
      dict set found $region [list $time $time]
    } else {
      lassign [dict get $found $region] least most
      dict set found $region [list [expr {min($least, $time)}] [expr {max($most, $time)}]]
    }
  }
  return $found
}

proc delay_chain {driver} {
  set chain {}
  set net [[$driver findITerm A] getNet]
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match clkbuf_core_delay_* [[$output getInst] getName]]} break
    lappend chain [$output getInst]
    set net [[[$output getInst] findITerm A] getNet]
  }
  return $chain
}

set means [region_means]
set extremes [region_extremes]
set add_step 28.0
set remove_step 32.0
set have_count {}
set names {}
set bases {}
dict for {driver_name name} $branch_driver {
  if {![dict exists $extremes $name]} { error "no clk_core register below $driver_name" }
  set chain($name) [delay_chain [$block findInst $driver_name]]
  lassign [dict get $extremes $name] least most
  dict set have_count $name [llength $chain($name)]
  dict set bases $name [list $least $most]
  lappend names $name
}
# The free clock and the host buffer have two branch drivers each, which share one count.
set names [lsort -unique $names]
# Lexicographic order of {skew insertion buffers}: -1, 0 or 1.
proc compare_keys {a b} {
  foreach x $a y $b {
    if {$x < $y} { return -1 }
    if {$x > $y} { return 1 }
  }
  return 0
}
# Every count from 0 to 3 in each region is tried: 4^6 choices.
set best {}
set choices [expr {int(pow(4, [llength $names]))}]
for {set code 0} {$code < $choices} {incr code} {
  set counts {}
  set rest $code
  set lows {}
  set highs {}
  foreach name $names {
    set count [expr {$rest % 4}]
    set rest [expr {$rest / 4}]
    dict set counts $name $count
    lassign [dict get $bases $name] least most
    set change [expr {$count - [dict get $have_count $name]}]
    set shift [expr {$change * ($change > 0 ? $add_step : $remove_step)}]
    lappend lows [expr {$least + $shift}]
    lappend highs [expr {$most + $shift}]
  }
  set insertion [tcl::mathfunc::max {*}$highs]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$lows]}]
  set key [list [expr {round($skew * 10) / 10.0}] [expr {round($insertion * 10) / 10.0}] [tcl::mathop::+ {*}[dict values $counts]]]
  if {$best eq "" || [compare_keys $key [lindex $best 0]] < 0} {
    set best [list $key $counts]
  }
}
lassign $best key wanted
puts [format "BALANCE predicted core skew %.1f ps, insertion %.1f ps, %d delay buffers" {*}$key]
dict for {driver_name name} $branch_driver {
  set driver [$block findInst $driver_name]
  set have [llength $chain($name)]
  set want [dict get $wanted $name]
  lassign [dict get $extremes $name] least most
  puts [format "BALANCE %s mean %.1f ps, least %.1f, most %.1f, delay buffers %d, now %d" $name \
    [dict get $means $name] $least $most $have $want]
  foreach inst [lrange $chain($name) 0 [expr {$have - $want - 1}]] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
  if {$want < $have} { lappend touched [[[$driver findITerm A] getNet] getName] }
  for {set index $have} {$index < $want} {incr index} {
    set location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$driver findITerm A] getNet] getName] \
      -load_pins [get_pins $driver_name/A] -location $location \
      -buffer_name clkbuf_core_delay_${name}_eco_$index -net_name clknet_core_delay_${name}_eco_$index
    [[$driver findITerm A] getNet] setSigType CLOCK
  }
}
set means [region_means]
puts "BALANCE after: [dict map {name mean} $means {format %.1f $mean}]"
puts "BALANCE after, least and most: [dict map {name pair} [region_extremes] {format {%.1f %.1f} {*}$pair}]"

# CLOCK LEAF SLEW
# Sign-off limits the slew at every register clock pin to 60 ps at the typical corner. In
# the fourth full pass a BUFx8 leaf of 22 landing registers gave 61.6 ps there and 70.4 ps
# at the slow corner on the same wires, so a leaf driver whose sinks see more than 62 ps at
# the slow corner is upsized by one step a round, for at most two rounds. Where the wire
# itself is too long (more than 75 ps, as on one landing leaf of the fifth full pass, which
# stayed at 89 ps with a BUFx16f), the leaf is split instead: a copy of its driver on the
# same input takes the half of its sinks on the far side of their longer spread.
proc split_leaf {leaf name} {
  set block [ord::get_db_block]
  set net [[$leaf findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  set points {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    dict set points $iterm [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap iterm $sinks {lindex [dict get $points $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [dict get $points $iterm] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set ordered [lmap pair [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [dict get $points $iterm] $axis]}]] {lindex $pair 0}]

  # The cut goes at the widest gap between neighbouring sinks, so that each half is one
  # cluster, and the leaf and its copy each move to the centre of their own half.
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [expr {[lindex [dict get $points [lindex $ordered $index]] $axis] - \
                   [lindex [dict get $points [lindex $ordered [expr {$index - 1}]]] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set near [lrange $ordered 0 [expr {$cut - 1}]]
  set far [lrange $ordered $cut end]
  set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_eco_split_$name]
  set copy_net [odb::dbNet_create $block clknet_eco_split_$name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach {inst group} [list $leaf $near $copy $far] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [dict get $points $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  return [list [$net getName] [llength $near] [llength $far] [ord::dbu_to_microns $widest]]
}

set leaf_sizes {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set split_count 0
set split_leaves {}
for {set round 0} {$round < 2} {incr round} {
  set upsized 0
  set swapped {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]
    if {$slew <= 62.0} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[dict exists $swapped [$leaf getName]]} continue
    dict set swapped [$leaf getName] 1
    set size [lsearch $leaf_sizes [[$leaf getMaster] getName]]
    if {$size < 0} continue
    if {[dict exists $split_leaves [$leaf getName]]} continue
    if {$slew > 75.0 && [llength [[$driver getNet] getITerms]] > 8} {
      lassign [split_leaf $leaf $split_count] leaf_net kept moved gap
      lappend touched $leaf_net
      dict set split_leaves [$leaf getName] 1
      dict set split_leaves clkbuf_eco_split_$split_count 1
      puts [format "LEAF %s split at a gap of %.1f um, %d sinks kept and %d to clkbuf_eco_split_%d, %.1f ps at %s" \
        [$leaf getName] $gap $kept $moved $split_count $slew [get_full_name $pin]]
      incr split_count
      incr upsized
      continue
    }
    if {$size == [llength $leaf_sizes] - 1} continue
    $leaf swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$size + 1}]]]
    puts [format "LEAF %s to %s, %.1f ps at %s" [$leaf getName] [lindex $leaf_sizes [expr {$size + 1}]] $slew [get_full_name $pin]]
    incr upsized
  }
  puts "FIGURE eco clock_leaves_changed $upsized"
  if {$upsized == 0} break
}

# REPAIR
# Slew and hold on the extracted wires, in the functional mode and then in shift mode.
# Nets that the repair creates carry no parasitics until they are routed, and the margin
# of 8 ps covers their wire.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 8 -max_utilization 80
# scan_en stays free, as in the global route stage, so that gated registers are timed.
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
report_corners eco_shift
# The scan outputs' hold budget counts from the register nearest the mean scan_clk
# arrival. With scan_en free that register is chosen from more registers than with
# scan_en held at 1, as sign-off holds it, so the reference differs. In the fifth full
# pass this repair left scan_out[15] with positive slack and sign-off read -4.7 ps at FF.
# The repair therefore asks 25 ps more at the scan outputs than the budget; the shift
# constraints themselves are unchanged.
set_output_delay {*}[at_mean_arrival scan_clk] -min -25 [get_ports scan_out*]
repair_timing -hold -hold_margin 8 -max_utilization 80
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
puts "FIGURE eco cells_changed [llength $changed]"

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again, as are
# the nets that carried the router's last markers.
set reroute {}
set placed_anew {}
foreach name $touched { dict set reroute $name [$block findNet $name] }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
  }
  if {![[$inst getMaster] isFiller]} { lappend placed_anew $name }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set reroute [$net getName] $net }
  }
}
set markers $::env(REPORT_DIR)/droute_drc.rpt
if {[file exists $markers]} {
  set channel [open $markers]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set reroute $name $net }
  }
  close $channel
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "FIGURE eco nets_rerouted [dict size $reroute]"

# PATCHED DESIGN
# The nets listed here get new guides in flow/eco_route.py, which then routes the whole
# patched database.
file mkdir $::env(ECO_DIR)
set channel [open $::env(ECO_DIR)/nets.txt w]
puts $channel [join [lsort [dict keys $reroute]] \n]
close $channel
# The new, resized and moved cells, for the record.
set channel [open $::env(ECO_DIR)/cells.txt w]
puts $channel [join [lsort $placed_anew] \n]
close $channel
write_db $::env(ECO_DIR)/patched.odb
write_def $::env(ECO_DIR)/patched.def
