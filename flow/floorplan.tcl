source $::env(FLOW_DIR)/init.tcl
load_design
set block [ord::get_db_block]

# CELL AREA
# Flops are counted at the area of their scan twin, which replaces them before placement.
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFFHQNx[123])_(.*)$} [$master getName] -> flop suffix]} {
    set twin [[ord::get_db] findMaster "[dict get $scan_twin $flop]_$suffix"]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The die is an L: a square box of side 2*half with its north-east quarter cut away for the
# link layer's replay block. The core keeps a margin from every edge, the notch's too, so its
# area is (half - 2*margin) * (3*half - 2*margin). The outline was fixed at RTL freeze at the
# side that 53% utilization gave then, 237.60 um, and cells added since raise the
# utilization instead. Half the side is a multiple of 2.16 um, the common multiple of the
# row height and the M4 pitch, so that rows, macros and the notch corner share one grid.
set margin 2.16
set grid 2.16
set half 118.80
set side [expr {2 * $half}]
set core_area [expr {($half - 2 * $margin) * (3 * $half - 2 * $margin)}]
puts [format "OUTLINE side %.2f um, cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $side $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set inner [expr {$half - $margin}]
set outer [expr {$side - $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $side 0 $side $half $half $half $half $side 0 $side] \
  -core_area [list $margin $margin $outer $margin $outer $inner $inner $inner $inner $outer $margin $outer]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# NOTCH KEEP-OUT
# In polygon mode initialize_floorplan leaves the notch without rows and covers it with a
# placement blockage and obstructions on every layer, so nothing more is needed here.

# MACROS
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "macro instance $name not found" }
  return $inst
}

proc put {inst x y orient} {
  set master [$inst getMaster]
  $inst setOrient $orient
  $inst setLocation [um [snap $x 0.054]] [um [snap $y 2.16]]
  $inst setPlacementStatus FIRM
  puts [format "MACRO %-28s %-18s %8.3f %8.3f %s" [$inst getName] [$master getName] \
    [snap $x 0.054] [snap $y 2.16] $orient]
}

proc width {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc height {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
puts "MACROS found [llength $macros]"

# Lookup in the north-west quarter: two column pairs, ways 0 and 1 west, 2 and 3 east.
# Every macro pin is on M4 at the west edge of the unrotated macro, so each tag column is
# mirrored (MY) to face its bias column across one pin channel. The way select sits in the
# gap between the pairs.
set channel 12.96
set gap 12.96
set x $margin
foreach pair {{0 1} {2 3}} {
  lassign $pair upper lower
  set tag [macro u_lookup.u_tag$upper.u_macro]
  set bias_x [expr {$x + [width $tag] + $channel}]
  set top [snap [expr {$outer - [height $tag]}] $grid]
  set bottom [snap [expr {$top - [height $tag] - $grid}] $grid]
  put $tag $x $top MY
  put [macro u_lookup.u_tag$lower.u_macro] $x $bottom MY
  put [macro u_lookup.u_bias$upper.u_macro] $bias_x $top R0
  put [macro u_lookup.u_bias$lower.u_macro] $bias_x $bottom R0
  set x [expr {$bias_x + [width [macro u_lookup.u_bias$upper.u_macro]] + $gap}]
}

# Landing buffers along the south strip, one per lane in lane order from the west, each at
# the east end of its slot so that its pin channel lies to its west. The memory domain
# logic fills the band below them, above its pins.
set lane_pitch [expr {($outer - $margin) / 8}]
set lane_y [expr {$margin + 4 * $grid}]
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [macro u_landing.u_lane$lane.u_macro]
  set lane_x($lane) [expr {$margin + ($lane + 1) * $lane_pitch - [width $inst]}]
  put $inst $lane_x($lane) $lane_y R0
}
set lane_top [expr {$lane_y + [height [macro u_landing.u_lane0.u_macro]]}]

# Host buffers at the east end of the south-east quarter, under the host answer pins and
# standing on the landing row, so that the answer register, the merge and the response
# queue fill the band between them and the notch edge. The west one is mirrored so that
# both face one pin channel.
set high [macro u_hostbuf.u_high.u_macro]
set low [macro u_hostbuf.u_low.u_macro]
set host_y [expr {ceil(($lane_top + $grid) / $grid) * $grid}]
set high_x [expr {$outer - [width $high]}]
set low_x [expr {$high_x - $channel - [width $low]}]
put $high $high_x $host_y R0
put $low $low_x $host_y MY
if {$host_y + [height $high] > $inner} { error "host buffers reach into the notch" }

foreach name $macros {
  if {[[macro $name] getPlacementStatus] ne "FIRM"} { error "macro $name has no place in the plan" }
}

# PINS
# Pins are placed by script on their interface's edge, on the tracks of their layer, each
# 0.192 um long and lying just inside the die. Vertical edges carry M4 pins. Horizontal
# edges carry M5 pins, alternating with M7 on the dense notch edge so that each layer
# keeps two tracks between pins.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

set track_offset {M4 0.012 M5 0.012 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M7 0.064}

proc on_track {layer value} {
  set offset [dict get $::track_offset $layer]
  set pitch [dict get $::track_pitch $layer]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Spread names along an edge between from and to (um). Edge is west, east_notch (the
# notch's east-facing edge), north_notch (its north-facing edge) or south.
proc spread {names edge from to {layers M5}} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west        { set layer M4; set x 0.096;                  set y [on_track M4 $along] }
      east_notch  { set layer M4; set x [expr {$::half - 0.096}]; set y [on_track M4 $along] }
      south       { set layer [lindex $layers [expr {$index % [llength $layers]}]]; set x [on_track $layer $along]; set y 0.096 }
      north_notch { set layer [lindex $layers [expr {$index % [llength $layers]}]]; set x [on_track $layer $along]; set y [expr {$::half - 0.096}] }
    }
    set size [expr {$layer eq "M4" ? {0.192 0.024} : ($layer eq "M5" ? {0.024 0.192} : {0.032 0.192})}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
    incr index
  }
}

# West edge, from the south: memory clock near the south corner, test, core clock and
# resets, then APB at the registers.
spread [ports {clk_mem rst_mem_n}] west [expr {$margin + 2}] 8
spread [ports {scan_in* scan_out* test_mode scan_en scan_clk}] west 10 40
spread [ports {clk_core rst_core_n pclk presetn}] west 44 52
spread [ports {apb_*}] west 56 [expr {$inner - 2}]

# Notch east-facing edge: host request out next to the elbow, request in above it.
spread [ports {lnk_hreq_*}] east_notch [expr {$half + 2}] [expr {$half + 32}]
spread [ports {lnk_req_*}] east_notch [expr {$half + 36}] [expr {$side - 2}]

# Notch north-facing edge: response out on the west part, host answer in on the east part.
set quarter [expr {$half / 2}]
spread [ports {lnk_rsp_*}] north_notch [expr {$half + 1}] [expr {$half + $quarter}] {M5 M7}
spread [ports {lnk_hrsp_*}] north_notch [expr {$half + $quarter}] [expr {$side - 1}] {M5 M7}

# South edge: memory requests at the west end, each 72-bit lane of returned data under
# its landing buffer, and the return's valid and tag between lanes 3 and 4.
spread [ports {mem_req_*}] south [expr {$margin + 1}] [expr {$lane_x(0) - 2}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set bit [expr {72 * $lane}]} {$bit < 72 * ($lane + 1)} {incr bit} { lappend names "mem_rsp_data\[$bit\]" }
  spread $names south [expr {$lane_x($lane) - 2}] [expr {$lane_x($lane) + 8.3}]
}
spread [ports {mem_rsp_valid mem_rsp_tag*}] south [expr {$lane_x(3) + 10}] [expr {$lane_x(4) - 12}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: [lrange $unplaced 0 9]" }

# WELL TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2 -halo_width_y 2

write_db $::env(OUTPUT_DB)
