set failures 0

proc result {ok item detail} {
  if {!$ok} { incr ::failures }
  puts [string trimright [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]]
}

proc finish {} {
  puts [expr {$::failures ? "CHECK FAIL $::failures items" : "CHECK PASS"}]
  exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
foreach {item file} [list database $::env(MEASURE_DB) constraints $::env(SDC_FILE)] {
  if {![file isfile $file]} {
    result 0 $item "$file not found"
    finish
  }
}

# DATABASE AT THE SLOW CORNER
source $::env(FLOW_DIR)/init.tcl
read_db $::env(MEASURE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/report.tcl
set block [ord::get_db_block]

# LIBERTY VIEWS
# A cell without a Liberty view would stop its clock silently, so every master in use,
# physical cells aside, must have one.
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[sta::find_liberty_cell [$master getName]] eq "NULL"} { dict set missing [$master getName] 1 }
}
result [expr {[dict size $missing] == 0}] liberty \
  "[dict size $missing] masters without a Liberty view [lrange [dict keys $missing] 0 3]"

# PARASITICS
# Without a SPEF, clock wires are estimated at M5 as in the clock tree stage, because the
# platform's clock wire estimate is far above it.
set spef $::env(MEASURE_SPEF)
set extracted [expr {$spef ne "" && [file isfile $spef]}]
if {$extracted} {
  read_spef $spef
  puts "PARASITICS extracted, from $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement, as there is no SPEF[expr {$spef eq "" ? "" : " at $spef"}]"
}

# CONSTRAINTS
# The SDC propagates the clocks, and counts its port budgets from their arrival, only
# when it is told that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# CLOCK ARRIVALS
# Latest arrival of each sink's active edge after its clock's port, in ps and with the
# late derate. Registers and macro clock pins count, clock gates have no active edge of
# their own. A macro behind a clock gate of its own (the lookup tag and bias macros from
# release 1.2) still counts at its clock pin, so insertion and skew include the second
# gate's delay.
sta::worst_slack_cmd max
set arrivals {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set latest {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    set clock [lindex $key 0]
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} { dict set latest $clock $time }
  }
  if {![dict size $latest]} { lappend unclocked [get_full_name $pin] }
  dict for {clock time} $latest { dict lappend arrivals $clock [list $pin [expr {$time * 1e12}]] }
}
result [expr {[llength $unclocked] == 0}] clocked_sinks \
  "[llength $unclocked] register clock pins reached by no clock [lrange $unclocked 0 3]"

# REGIONS
# A core sink belongs to the regional gate that its clock pin reaches through buffers and
# inverters, or to the free core clock when that search ends at the root mux.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    dict set ::clock_nets [$net getName] $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A clock gate below a regional gate is passed through to the gate above it.
proc region_source {iterm} {
  set passed {}
  set source [clock_source $iterm]
  while {$source ne "" && ![dict exists $::gates $source] && [string match ICG* [[$source getMaster] getName]]} {
    lappend passed $source
    set source [clock_source [$source findITerm CLK]]
  }
  return [list $source $passed]
}

set clock_nets {}
set regions {lookup track hostbuf landing merge}
set gates {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^u_clkrst\.u_gate_([a-z]+)\.} [$inst getName] -> region] || $region ni $regions} continue
  dict set gates $inst $region
  lappend roots [clock_source [$inst findITerm CLK]]
}
set roots [lsort -unique $roots]
set found [lsort [dict values $gates]]
result [expr {$found eq [lsort $regions]}] regional_gates "[llength $found] of [llength $regions] found ($found)"
if {[llength $roots] != 1 || $roots eq ""} {
  result 0 core_root "the regional gates are fed from [llength $roots] cells, not from one root mux"
  finish
}
set core_root [lindex $roots 0]
puts "ROOT clk_core [$core_root getName] ([[$core_root getMaster] getName])"

set core_regions {}
set stray {}
set local_gates {}
set below_local {}
if {[dict exists $arrivals clk_core]} {
  foreach entry [dict get $arrivals clk_core] {
    lassign [region_source [sta::sta_to_db_pin [lindex $entry 0]]] source passed
    if {[dict exists $gates $source]} {
      set region [dict get $gates $source]
    } elseif {$source eq $core_root} {
      set region free
    } else {
      lappend stray [get_full_name [lindex $entry 0]]
      continue
    }
    dict lappend core_regions $region $entry
    foreach gate $passed { dict lappend local_gates $gate $region }
    if {[llength $passed]} { dict set below_local [lindex $entry 0] 1 }
  }
}
result [expr {[llength $stray] == 0}] core_regions \
  "[llength $stray] clk_core sinks reach neither a regional gate nor the root mux [lrange $stray 0 3]"
dict for {gate found} $local_gates {
  puts [format "GATE %s (%s) region %s sinks %d" [$gate getName] [[$gate getMaster] getName] \
    [join [lsort -unique $found] ,] [llength $found]]
}

# CLOCK NET PARASITICS
# A SPEF written for another database leaves clock nets without parasitics, and is refused.
if {$extracted} {
  dict for {clock entries} $arrivals {
    foreach entry $entries { region_source [sta::sta_to_db_pin [lindex $entry 0]] }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
    result 0 parasitics "no count of unannotated drivers in '[lindex $annotation 0]'"
  }
  set unannotated {}
  foreach line [lrange $annotation 1 end] { dict set unannotated [string trim $line] 1 }
  set bare {}
  dict for {name net} $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } else {
      set pin [[lindex [$net getBTerms] 0] getName]
    }
    if {[dict exists $unannotated $pin]} { lappend bare $name }
  }
  result [expr {[llength $bare] == 0}] parasitics \
    "[llength $bare] of [dict size $clock_nets] clock nets without parasitics in $spef [lrange $bare 0 3]"
}

# LOOKUP MACRO CLOCK PINS
# Latest rise at each tag and bias macro clock pin after the clk_core port. The reference
# run writes its arrivals and stops there, and a later run prints them beside its own.
set macro_pins {}
foreach kind {tag bias} {
  for {set way 0} {$way < 4} {incr way} { lappend macro_pins u_lookup.u_$kind$way.u_macro/clk }
}
set macro_arrivals {}
set unmeasured {}
foreach name $macro_pins {
  set pin [lindex [get_pins -quiet $name] 0]
  set latest {}
  if {$pin ne ""} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      if {[lindex $key 0] ne "clk_core" || [lindex $key 2] ne "rise"} continue
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
  }
  if {$latest eq ""} {
    lappend unmeasured $name
    continue
  }
  set gate [clock_source [sta::sta_to_db_pin $pin]]
  set gate [expr {$gate eq "" ? {none none} : [list [$gate getName] [[$gate getMaster] getName]]}]
  dict set macro_arrivals $name [list [expr {$latest * 1e12}] {*}$gate]
}
result [expr {[llength $unmeasured] == 0}] lookup_macros \
  "[dict size $macro_arrivals] of [llength $macro_pins] clock pins reached by a clk_core rise [lrange $unmeasured 0 3]"

# A reference file is written only by a clean reference run, so a missing or short one
# means that the reference was not measured.
set reference {}
set reference_file [expr {[info exists ::env(MEASURE_REFERENCE_ARRIVALS)] ? $::env(MEASURE_REFERENCE_ARRIVALS) : ""}]
if {$reference_file ne ""} {
  if {[file isfile $reference_file]} {
    set channel [open $reference_file]
    foreach line [split [read $channel] "\n"] {
      if {[llength $line] == 2} { dict set reference {*}$line }
    }
    close $channel
  }
  set absent {}
  foreach name $macro_pins {
    if {![dict exists $reference $name]} { lappend absent $name }
  }
  result [expr {[dict size $reference] && ![llength $absent]}] reference \
    "[dict size $reference] arrivals in '$reference_file', [llength $absent] clock pins without one [lrange $absent 0 3]"
}

dict for {name values} $macro_arrivals {
  lassign $values time gate master
  if {[dict exists $reference $name]} {
    set before [dict get $reference $name]
    puts [format "MACRO %-28s rise_ps %6.1f reference_ps %6.1f change_ps %+6.1f gate %s (%s)" \
      $name $time $before [expr {$time - $before}] $gate $master]
  } else {
    puts [format "MACRO %-28s rise_ps %6.1f gate %s (%s)" $name $time $gate $master]
  }
}

if {[info exists ::env(MEASURE_WRITE_ARRIVALS)] && $::env(MEASURE_WRITE_ARRIVALS) ne ""} {
  if {!$failures} {
    set channel [open $::env(MEASURE_WRITE_ARRIVALS) w]
    dict for {name values} $macro_arrivals { puts $channel [format "%s %.3f" $name [lindex $values 0]] }
    close $channel
    puts "REFERENCE arrivals written to $::env(MEASURE_WRITE_ARRIVALS)"
  }
  finish
}

# INSERTION AND SKEW
# Insertion is the latest arrival over a group of sinks, skew the latest less the earliest.
proc group {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : {}}]
}

set groups {}
foreach clock {clk_core clk_mem pclk} {
  dict set groups $clock [group $arrivals $clock]
  if {$clock ne "clk_core"} continue
  foreach region [list free {*}$regions] {
    dict set groups ${clock}_$region [group $core_regions $region]
  }
}

puts [format "%-16s %6s %7s %7s %7s %7s" group sinks least mean most skew]
dict for {name entries} $groups {
  if {![llength $entries]} {
    set clock [lindex [regexp -inline {^(clk_core|clk_mem|pclk)} $name] 0]
    result 0 $name [expr {[llength [get_clocks -quiet $clock]] ? "no sinks" : "no clock $clock in $::env(SDC_FILE)"}]
    continue
  }
  set times {}
  foreach entry $entries { lappend times [lindex $entry 1] }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-16s %6d %7.1f %7.1f %7.1f %7.1f" $name [llength $times] $least $mean $most [expr {$most - $least}]]
  set insertion($name) $most
  set skew($name) [expr {$most - $least}]
}
dict for {name entries} $groups {
  if {![info exists insertion($name)]} continue
  puts [format "FIGURE %s_insertion_ps %.1f" $name $insertion($name)]
  puts [format "FIGURE %s_skew_ps %.1f" $name $skew($name)]
}

# GATED SHARE
# Core flops are the registers on clk_core, SRAMs left out. A macro gate therefore changes
# neither count, while the held-set flops on the lookup leaves count as gated.
set gated 0
set flops 0
set local_macros 0
set local_flops 0
dict for {region entries} $core_regions {
  foreach entry $entries {
    set below [dict exists $below_local [lindex $entry 0]]
    if {[[[sta::sta_to_db_inst [[lindex $entry 0] instance]] getMaster] isBlock]} {
      incr local_macros $below
      continue
    }
    incr flops
    incr local_flops $below
    if {$region ne "free"} { incr gated }
  }
}
if {$flops} {
  set gated_share [expr {100.0 * $gated / $flops}]
  puts [format "FIGURE gated_share_pct %.1f" $gated_share]
  puts "GATED $gated of $flops core flops behind a regional gate"
  puts "LOCAL [dict size $local_gates] gates below the regional gates clock $local_macros macros and $local_flops core flops"
} else {
  result 0 gated_share "no core flops"
}

# SLVT SHARE
# Each standard cell instance counts once, whatever its size. Fill, tap cells and macros
# are left out of both counts.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells} {
  set slvt_share [expr {100.0 * $slvt / $cells}]
  puts [format "FIGURE slvt_share_pct %.1f" $slvt_share]
  puts "SLVT $slvt of $cells cells"
} else {
  result 0 slvt_share "no standard cells"
}

# UTILIZATION
# Standard cells and macros over the L-shaped core, taps counted and fill not, as at the
# finish stage.
set units [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core [polygon_area [$block getCoreAreaPolygon]]
if {$core > 0} {
  puts [format "FIGURE utilization_pct %.1f" [expr {100 * $area / $core}]]
  puts [format "UTILIZATION %.0f um2 of cells and macros over %.0f um2 of core" $area $core]
} else {
  result 0 utilization "core polygon has no area"
}

# TARGETS
foreach clock {clk_core clk_mem pclk} {
  if {![info exists insertion($clock)]} continue
  result [expr {$insertion($clock) <= 350}] ${clock}_insertion [format "%.1f ps, at most 350" $insertion($clock)]
  result [expr {$skew($clock) <= 80}] ${clock}_skew [format "%.1f ps, at most 80" $skew($clock)]
}
if {[info exists gated_share]} {
  result [expr {$gated_share >= 90}] gated_share [format "%.1f%%, at least 90" $gated_share]
}
if {[info exists slvt_share]} {
  result [expr {$slvt_share <= 32}] slvt_share [format "%.1f%%, at most 32" $slvt_share]
}
finish
