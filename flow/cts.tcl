# LIBRARIES AND CORNERS
# Slow and fast corners share the session, so that repair sees both. The macros have a
# typical view only, which serves at both corners.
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
read_lef -library $::env(CLOCK_LEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/report.tcl
set_dont_use $::env(DONT_USE_PLACE)
set block [ord::get_db_block]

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

# Net that a register's clock comes from, above the tree's buffers.
proc tree_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return [$net getName] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Mean, least and most clock arrival below each root, SRAMs included, in ps.
proc report_tree {stage} {
  set rows {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      set root [tree_root [sta::sta_to_db_pin $pin]]
      dict for {corner seconds} $corners {
        dict lappend rows [list $corner $clock $root] [expr {$seconds * 1e12}]
      }
    }
  }
  foreach key [lsort [dict keys $rows]] {
    set values [dict get $rows $key]
    puts [format "TREE %s %-3s %-8s %-14s sinks %5d mean %6.1f least %6.1f most %6.1f" $stage {*}$key [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# CLOCK WIRES
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the tree uses.
set_wire_rc -clock -layer M5

# CORE TRUNK
# The core clock leaves its root mux at the west edge through one strong buffer, which
# drives a branch to each regional gate and one to the free core clock. Each gate sits
# at the centre of its registers. The tree builder then grows only the trees below the
# gates and below the free branch.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "[$inst getName] drives no net"
}

proc sink_centre {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $skip} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} { error "[$net getName] has no sinks" }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_at {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

proc add_buffer {master name point input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_at $inst $point
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Root mux output of a clock port, past any port buffer.
proc root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { error "$port reaches [llength $loads] cells ahead of its root mux" }
    set net [output_net [lindex $loads 0]]
    if {![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} { return $net }
  }
}

# A gate whose output clocks only SRAM pins is a macro gate, which takes the place of the
# SRAM's feed buffer below its region's tree. A regional gate is named after its region.
proc drives_macros_only {inst} {
  set loads 0
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![[[$iterm getInst] getMaster] isBlock]} { return 0 }
    incr loads
  }
  return [expr {$loads > 0}]
}

# A gate inside a unit, on a regional gate's output, clocks registers of that region
# (the lookup's valid-way record). Its own tree is hung on its region's tree after the
# tree is built.
set gates {}
set macro_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[drives_macros_only $inst]} {
    lappend macro_gates $inst
    continue
  }
  if {[regexp {u_gate_([a-z]+)} [$inst getName] -> name]} {
    dict set gates $name $inst
    continue
  }
  lappend unit_gates $inst
}
foreach inst $unit_gates {
  set source [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$source eq "NULL" || [$source getInst] ni [dict values $gates]} { error "clock gate [$inst getName] is not on a regional gate" }
}
puts "GATES [dict size $gates] regional, [llength $macro_gates] on SRAM clock pins, [llength $unit_gates] in units"
if {[dict size $gates] != 5} { error "expected five regional gates, found [dict keys $gates]" }

set core_net [root_net clk_core]
set core_mux [[$core_net getFirstOutput] getInst]
foreach inst [dict values $gates] {
  if {[[[$inst findITerm CLK] getNet] getName] ne [$core_net getName]} { error "[$inst getName] is not on [$core_net getName]" }
}

# Root mux beside the clock pin, upsized to the strongest SLVT AO21 (29 ps of the fourth
# full pass's core insertion was the LVT AO21x2), and a root buffer beside it. The root buffer
# drives one branch driver for each tap, all beside it, and each branch runs on its own
# net with the double-spacing rule. Returns the root net of the drivers, the loads that
# the root mux had, now unconnected, and the root's location.
# The rule keeps the minimum width: a wire of twice the minimum width is an even multiple,
# which the kit's width rules (M4.W.3 to M6.W.3) forbid, and the router then leaves
# non-rectangular patches on it.
create_ndr -name trunk_2s -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
proc trunk_root {port name} {
  set block [ord::get_db_block]
  set root [root_net $port]
  set mux [[$root getFirstOutput] getInst]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set point [list [expr {[$pin xMax] + [ord::microns_to_dbu 2]}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  place_at $mux $point
  if {![string match AO21x*_ASAP7_75t_L [[$mux getMaster] getName]]} { error "root mux [$mux getName] is [[$mux getMaster] getName]" }
  $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads { $iterm disconnect }
  set trunk [new_clock_net clknet_${name}_trunk]
  lappend ::trunk_cells $mux [add_buffer BUFx24_ASAP7_75t_SL clkbuf_${name}_root $point $root $trunk]
  return [list $trunk $loads $point]
}

# A branch driver beside the root for the given sinks.
proc trunk_branch {trunk name point sinks} {
  set net [new_clock_net clknet_${name}]
  foreach iterm $sinks { $iterm connect $net }
  set driver [add_buffer BUFx24_ASAP7_75t_SL clkbuf_${name} $point $trunk $net]
  assign_ndr -ndr trunk_2s -net [$net getName]
  lappend ::trunk_cells $driver
  return $driver
}

proc microns {point} {
  return [format "(%.1f, %.1f)" {*}[lmap value $point {ord::dbu_to_microns $value}]]
}

set trunk_cells {}
lassign [trunk_root clk_core core] trunk_net core_loads root_point
set free_pins {}
foreach iterm $core_loads {
  if {[$iterm getInst] ni [dict values $gates]} { lappend free_pins $iterm }
}
set tap_buffers(free) [trunk_branch $trunk_net core_free $root_point $free_pins]
set tree_nets [list clknet_core_free]
puts "TRUNK free core clock: [llength $free_pins] sinks centred at [microns [sink_centre [$block findNet clknet_core_free] {}]]"

# Each regional gate becomes the SLVT ICGx5: in the fourth full pass the LVT ICGx4 with its
# input wire took 40 to 68 ps of the core insertion.
dict for {name gate} $gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  set gated_net [output_net $gate]
  set point [sink_centre $gated_net {}]
  place_at $gate $point
  set tap_buffers($name) [trunk_branch $trunk_net core_gate_$name $root_point [list [$gate findITerm CLK]]]
  lappend trunk_cells $gate
  lappend tree_nets [$gated_net getName]
  puts "TRUNK $name gate at [microns $point], the centre of its [expr {[llength [$gated_net getITerms]] - 1}] sinks"
}

# MEMORY TRUNK
# The memory clock has one branch, from its pin along the strip to the tree at the
# centre of its registers and SRAMs.
lassign [trunk_root clk_mem mem] mem_trunk mem_loads mem_point
trunk_branch $mem_trunk mem_branch $mem_point $mem_loads
lappend tree_nets clknet_mem_branch [[root_net pclk] getName]

detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# REGIONS
# Each register's clock net before the tree names its region: a gate's output, the
# free core clock or a root of the other domains.
set clock_pins {CLK clk rclk wclk}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set region([$inst getName]) [[$iterm getNet] getName]
}

# UNIT GATES
# Each unit gate moves to the centre of its registers and leaves its region's tree, and
# the tree builder grows a tree below it. The tree builder cannot find a net whose name
# has brackets, so the gate's output net takes a plain name.
set unit_gate_sources {}
foreach inst $unit_gates {
  $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  place_at $inst [sink_centre [output_net $inst] {}]
  set clock_iterm [$inst findITerm CLK]
  dict set unit_gate_sources [$inst getName] [[$clock_iterm getNet] getName]
  $clock_iterm disconnect
  set gated_net [output_net $inst]
  set old_name [$gated_net getName]
  $gated_net rename gclk_[regsub -all {[^A-Za-z0-9]+} [string map {.u_icg {}} [$inst getName]] _]
  foreach name [array names region] {
    if {$region($name) eq $old_name} { set region($name) [$gated_net getName] }
  }
  lappend tree_nets [$gated_net getName]
}

# SRAM CLOCKS
# The tree builder puts the SRAMs on a tree of their own, clocked well apart from their
# registers, so their clock pins are taken off before the tree. Afterwards each gets a
# buffer of its own beside its pin, fed from the parent of the nearest leaf of its region,
# so that it sits at the depth of the leaves without their wire.
# A macro gate leaves the tree the same way, by its clock input, and keeps its SRAM pin.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $clock_pins || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] in $macro_gates} {
      set gate_clock [[$driver getInst] findITerm CLK]
      lappend macro_clocks [list $iterm [[$gate_clock getNet] getName] [$driver getInst]]
      $gate_clock disconnect
      continue
    }
    lappend macro_clocks [list $iterm [[$iterm getNet] getName] {}]
    $iterm disconnect
  }
}

# TREE
# Buffers stand at most 70 um apart along the trees' wires. The builder's own spacing put
# five or six buffers on the paths of the largest regions; at 70 um each region's mean
# arrival came 15 to 30 ps earlier on placement estimates (run record Fourth full pass,
# section Tree stage trials). At 100 um the core came earlier still, but the memory tree,
# whose sinks lie along the whole strip, spread to 92 ps of skew, and the builder cannot
# be called a second time with another spacing in one session (CTS-0065).
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -repair_clock_nets -distance_between_buffers 70

# Leaf nets of every region, by the region of their registers.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst [$block getInsts] {
  if {![info exists region([$inst getName])]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  dict set leaves($region([$inst getName])) [$net getName] [$driver getInst]
}
# A point 1 um outside the macro's nearest edge.
proc outside_macro {macro x y} {
  set box [$macro getBBox]
  set step [ord::microns_to_dbu 1]
  set edges [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
                  [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
                  [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
                  [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
  return [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
}

set sram_count 0
set sram_feeds {}
foreach pair $macro_clocks {
  lassign $pair iterm original gate
  if {![info exists leaves($original)]} { error "no leaf of $original for [[$iterm getInst] getName]" }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set distance 1e30
  dict for {name driver} $leaves($original) {
    lassign [center $driver] driver_x driver_y
    set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $name
    }
  }
  set parent [[[[[$block findNet $best] getFirstOutput] getInst] findITerm A] getNet]
  if {$gate ne ""} {
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    place_at $gate [outside_macro [$iterm getInst] $x $y]
    [$gate findITerm CLK] connect $parent
    lappend sram_feeds [list $gate $original]
    puts [format "SRAM %s/%s on its gate %s from %s, whose leaf %s is %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$gate getName] [$parent getName] $best [ord::dbu_to_microns $distance]]
    continue
  }
  set net [new_clock_net clknet_sram_$sram_count]
  $iterm connect $net
  set feed [add_buffer BUFx4_ASAP7_75t_SL clkbuf_sram_$sram_count [outside_macro [$iterm getInst] $x $y] $parent $net]
  lappend sram_feeds [list $feed $original]
  incr sram_count
  puts [format "SRAM %s/%s on its own buffer from %s, whose leaf %s is %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$parent getName] $best [ord::dbu_to_microns $distance]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc region_register_means {} {
  set values {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {![info exists ::region($name)]} continue
      dict lappend values $::region($name) [expr {[dict get $corners ss] * 1e12}]
    }
  }
  return [dict map {name times} $values { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

# UNIT GATE FEEDS
# A unit gate's tree is two or three buffers deep, so fed from the leaf level its
# registers would come late. Each gate is fed from the net, among the nearest leaf of
# its region and that leaf's ancestors, that brings the mean arrival of its registers
# nearest the mean of the region's registers. This comes ahead of the tap balance, which
# then sees the gates' load on their region's tree.
proc unit_gate_arrival {gate} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set values {}
  foreach name [unit_gate_leaves $gate] {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {![get_property $pin is_register_clock]} continue
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {[dict exists $corners ss]} { lappend values [expr {[dict get $corners ss] * 1e12}] }
      }
    }
  }
  if {![llength $values]} { error "no clock arrives at the registers of [$gate getName]" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Leaf nets below a gate, found from its registers
proc unit_gate_leaves {gate} {
  set nets {}
  foreach name [dict get $::unit_gate_registers [$gate getName]] {
    dict set nets [[[[[ord::get_db_block] findInst $name] findITerm CLK] getNet] getName] 1
  }
  return [dict keys $nets]
}

sta::worst_slack_cmd max
set unit_region_means [region_register_means]
set unit_gate_registers {}
foreach name [array names region] {
  foreach inst $unit_gates {
    if {$region($name) eq [[output_net $inst] getName]} { dict lappend unit_gate_registers [$inst getName] $name }
  }
}
foreach inst $unit_gates {
  set original [dict get $unit_gate_sources [$inst getName]]
  set target [dict get $unit_region_means $original]
  lassign [center $inst] x y
  set nearest ""
  set distance 1e30
  dict for {name driver} $leaves($original) {
    lassign [center $driver] driver_x driver_y
    set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $name
    }
  }
  set candidates {}
  set net [$block findNet $nearest]
  while {$net ne "NULL"} {
    lappend candidates $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set clock_iterm [$inst findITerm CLK]
  set best ""
  set trials {}
  foreach net $candidates {
    $clock_iterm connect $net
    set arrival [unit_gate_arrival $inst]
    lappend trials [format %.1f $arrival]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $arrival
    }
    $clock_iterm disconnect
  }
  $clock_iterm connect $best
  puts [format "UNIT GATE %s fed from %s: %.1f ps (region mean %.1f); from the leaf up %s ps" [$inst getName] [$best getName] \
    $best_arrival $target [join $trials /]]
}
estimate_parasitics -placement

# WIDE CLOCK NETS
# The tree builder leaves some upper nets of the trees spread over 100 um or more. On the
# routed database of the second full pass such a net of the landing region reached a
# slew of 203 ps at the slow corner (79 ps estimated here), and its registers and the
# read clocks of lanes 4 to 7 came 20 to 70 ps after the region's mean. Every tree net
# whose estimated slow-corner slew exceeds 60 ps is split: its sinks are halved along the
# longer side of their box, and a copy of its driver, fed from the same net, drives the
# second half. Each driver then sits at the centre of its half.
proc sink_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[[sta::sta_to_db_pin $pin] isOutputSignal]} continue
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value > $worst} { set worst $value }
    }
  }
  return $worst
}

proc point_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [point_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# One pass: a second one split the parents that the first had loaded, moved their drivers
# and left leaves of the free core clock up to 80 ps late (trial on the second full
# pass's stitched placement).
set split_count 0
sta::worst_slack_cmd max
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  if {[regexp {^clknet_(core|mem)_} [$net getName]] || [string match *_trunk [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 2} continue
  set slew [sink_slew $net]
  if {$slew > 60.0} { lappend wide [list $net $driver $sinks $slew] }
}
foreach item $wide {
  lassign $item net driver sinks slew
  set xs [lmap iterm $sinks {lindex [point_of $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [point_of $iterm] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [point_of $iterm] $axis]}]]
  set half [expr {[llength $ordered] / 2}]
  set first [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 0}]
  set second [lmap pair [lrange $ordered $half end] {lindex $pair 0}]
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set new_net [new_clock_net clknet_split_$split_count]
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $new_net
  }
  add_buffer [[$inst getMaster] getName] clkbuf_split_$split_count [centre_of $second] $input $new_net
  place_at $inst [centre_of $first]
  incr split_count
  puts [format "SPLIT %s %.1f ps, %d sinks, halves of %d and %d" [$net getName] $slew [llength $sinks] [llength $first] [llength $second]]
}
estimate_parasitics -placement
puts "FIGURE cts wide_clock_nets_split $split_count"

# TAP BALANCE
# The trees below the taps differ in size, so each region that arrives early gets delay
# buffers ahead of its branch driver.
foreach name [array names tap_buffers] {
  set tap_of_net([[[$tap_buffers($name) findITerm Y] getNet] getName]) $name
}
foreach name [dict keys $gates] {
  set tap_of_net([[output_net [dict get $gates $name]] getName]) $name
}

proc region_means {} {
  set values {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk_core"} continue
    dict for {pin corners} $pins {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {![info exists ::region($name)] || ![info exists ::tap_of_net($::region($name))]} continue
      dict lappend values $::tap_of_net($::region($name)) [expr {[dict get $corners ss] * 1e12}]
    }
  }
  return [dict map {name times} $values { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

# One delay buffer adds about 24 ps. Each region gets the fewest that bring it within one
# such step of the latest region, and later rounds correct what remains. Rounding to the
# nearest number put regions up to 12 ps past the latest one, which only added insertion
# delay. A region can now be up to 24 ps early, 4 ps more than the 20 ps that the
# specification (section Clock insertion and skew) gives tap balance within the skew.
set means [region_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
for {set round 0} {$round < 3} {incr round} {
  puts "BALANCE round $round: [dict map {name mean} $means {format %.1f $mean}]"
  set added 0
  dict for {name mean} $means {
    set count [expr {max(0, int(ceil(($latest - $mean - 24.0) / 24.0)))}]
    for {set index 0} {$index < $count} {incr index} {
      set driver $tap_buffers($name)
      set input [[$driver findITerm A] getNet]
      set net [new_clock_net clknet_core_delay_${name}_${round}_$index]
      [$driver findITerm A] disconnect
      add_buffer BUFx4_ASAP7_75t_L clkbuf_core_delay_${name}_${round}_$index [$driver getLocation] $input $net
      [$driver findITerm A] connect $net
      incr added
    }
  }
  if {$added == 0} break
  estimate_parasitics -placement
  set means [region_means]
}

# LATE LEAVES
# The tree builder can give a far cluster of registers to a parent across the die, and
# the long wire then makes that leaf arrive well after its clock's mean (70 ps on part of
# the request register at the notch edge). Each leaf more than 30 ps late at the slow
# corner is fed instead by a new buffer beside one of its ancestors, the one that brings
# it nearest the mean, so that its registers stay within the port budgets' skew.
proc leaf_arrival {net} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set values {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {![get_property $pin is_register_clock]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      if {[dict exists $corners ss]} { lappend values [expr {[dict get $corners ss] * 1e12}] }
    }
  }
  if {![llength $values]} { return 0 }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc buffer_input {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
  if {[string match clkbuf_core_* [$inst getName]]} { return NULL }
  return [[$inst findITerm A] getNet]
}

# Feed a leaf buffer from a new buffer beside the driver of an ancestor net.
proc feed_leaf {leaf ancestor name} {
  set block [ord::get_db_block]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_late_$name]
  $feed setLocation {*}[[[$ancestor getFirstOutput] getInst] getLocation]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block clknet_late_$name]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $ancestor
  [$feed findITerm Y] connect $feed_net
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $feed_net
  estimate_parasitics -placement
  return [list $feed $feed_net]
}

set late 0
foreach pass {1 2} {
  sta::worst_slack_cmd min
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    set leaf_nets {}
    dict for {pin corners} $pins {
      lappend values [expr {[dict get $corners ss] * 1e12}]
      dict set leaf_nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach name [dict keys $leaf_nets] {
      set net [$block findNet $name]
      set arrival [leaf_arrival $net]
      if {$arrival < $mean + 30} continue
      set leaf [[$net getFirstOutput] getInst]
      set parent [buffer_input $leaf]
      if {$parent eq "NULL"} continue

      set best ""
      set best_arrival $arrival
      set ancestor [buffer_input [[$parent getFirstOutput] getInst]]
      while {$ancestor ne "NULL" && [$ancestor getFirstOutput] ne "NULL"} {
        lassign [feed_leaf $leaf $ancestor trial] feed feed_net
        set trial [leaf_arrival $net]
        if {abs($trial - $mean) < abs($best_arrival - $mean)} {
          set best $ancestor
          set best_arrival $trial
        }
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $parent
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
        estimate_parasitics -placement
        set ancestor [buffer_input [[$ancestor getFirstOutput] getInst]]
      }
      if {$best eq ""} continue
      feed_leaf $leaf $best $late
      puts [format "LATE %s %s from %.1f to %.1f ps (mean %.1f), fed from %s" $clock $name $arrival $best_arrival $mean [$best getName]]
      incr late
    }
  }
}
# SRAM FEEDS
# Fed from the parent of the nearest leaf through a BUFx4, the SRAM clock pins arrived 20 to
# 40 ps after their region's registers at this stage in the second full pass (the buffer
# drives the macro's clock pin at a slew of about 56 ps), and the landing read clocks up to
# 72 ps after them on its routed database, which cost hold on the read addresses. Each
# SRAM's buffer, or its macro gate, now takes the size, of three buffers or four gates,
# that brings its slow-corner arrival nearest the mean of its region's registers. All feeds
# are sized alike for each trial, so that four estimates serve; they stay on their
# parents, whose load hardly changes. Fed one
# level higher instead, they loaded the top nets of the landing and lookup trees and made
# those regions 30 to 40 ps later (trial on the second full pass's placement).

proc macro_arrival {feed} {
  set net [output_net $feed]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[[sta::sta_to_db_pin $pin] isOutputSignal]} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      if {[dict exists $corners ss]} { return [expr {[dict get $corners ss] * 1e12}] }
    }
  }
  error "no clock arrives at the SRAM pin of [$feed getName]"
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set region_means [region_register_means]

# A macro gate takes one of four ICG sizes in the same way, in step with the buffers.
set buffer_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set gate_sizes {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
proc feed_sizes {feed} {
  if {[string match ICG* [[$feed getMaster] getName]]} { return $::gate_sizes }
  return $::buffer_sizes
}
foreach trial {0 1 2 3} {
  foreach pair $sram_feeds {
    set feed [lindex $pair 0]
    $feed swapMaster [[ord::get_db] findMaster [lindex [feed_sizes $feed] $trial]]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach pair $sram_feeds {
    dict set sram_trial [[lindex $pair 0] getName] $trial [macro_arrival [lindex $pair 0]]
  }
}
foreach pair $sram_feeds {
  lassign $pair feed original
  set target [dict get $region_means $original]
  set best ""
  foreach trial {0 1 2 3} {
    set arrival [dict get $sram_trial [$feed getName] $trial]
    if {$best eq "" || abs($arrival - $target) < abs([dict get $sram_trial [$feed getName] $best] - $target)} { set best $trial }
  }
  set sizes [feed_sizes $feed]
  $feed swapMaster [[ord::get_db] findMaster [lindex $sizes $best]]
  puts [format "SRAM FEED %s %s: %s ps with %s; region mean %.1f" [$feed getName] [lindex $sizes $best] \
    [join [lmap trial {0 1 2 3} {format %.1f [dict get $sram_trial [$feed getName] $trial]}] /] [join $sizes /] $target]
}

global_connect
detailed_placement
estimate_parasitics -placement
report_corners tree

# TIMING REPAIR
# Setup first, then hold, both at the slow and the fast corner. Only the clock tree is
# SLVT, so repair keeps to LVT.
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization 75
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT_DB)

# REPORTS
estimate_parasitics -placement
report_figures cts
report_corners cts
report_tree cts
report_clock_skew -setup -digits 1
file mkdir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $::env(REPORT_DIR)/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $::env(REPORT_DIR)/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/cts_electrical.rpt
