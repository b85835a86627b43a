# DESIGN
# The constraint views are written with both corners loaded, as in the finish stage, so
# that at_mean_arrival picks the same reference registers as the final timing. The timing
# models take one corner each, because with several the fast view takes the slow
# corner's clock-to-output delays.
if {$::env(VIEW_KIND) eq "sdc"} {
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
  read_spef -corner ss $::env(INPUT_SPEF)
  read_spef -corner ff $::env(INPUT_SPEF)
} else {
  source $::env(FLOW_DIR)/init.tcl
  load_design
  read_spef $::env(INPUT_SPEF)
}
set ::clock_tree_built 1

# A timing model counts the SDC's input driver, the clock ports' included, into every arc,
# and the integrator's own driver then comes on top. set_drive does not undo
# set_driving_cell, so the models read each SDC without its set_driving_cell lines, and
# the inputs are driven ideally. The constraint views keep the driver.
set sdc_copy $::env(OUTPUT_VIEW).sdc
foreach file $::env(SDC_FILE) {
  if {$::env(VIEW_KIND) ne "lib"} {
    read_sdc $file
    continue
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
  puts "VIEW $file read without [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines"
  set channel [open $sdc_copy w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $sdc_copy
  file delete $sdc_copy
}

# VIEWS
# Each view takes its name only once it is complete, so that a failed session never
# leaves a view that make takes for finished.
set partial $::env(OUTPUT_VIEW).partial
switch $::env(VIEW_KIND) {
  lef {
    write_abstract_lef -bloat_occupied_layers $partial

    # The abstract blocks the whole bounding box on every layer, the empty north-east
    # notch included, so each full-box obstruction is replaced by the two rectangles of
    # the L and the chip can route over the notch.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set corner {}
    set points [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
      set point [$points get $index]
      if {[$point getX] ni [list [$die xMin] [$die xMax]] && [$point getY] ni [list [$die yMin] [$die yMax]]} {
        set corner [list [$point getX] [$point getY]]
      }
      if {[$point getX] == [$die xMax] && [$point getY] == [$die yMax]} { error "the notch is not at the north-east corner" }
    }
    if {$corner eq ""} { error "the die has no notch corner" }
    set um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] {*}$corner] {ord::dbu_to_microns $value}]
    lassign $um x0 y0 x1 y1 xn yn
    set full [format "RECT  %g %g %g %g ;" $x0 $y0 $x1 $y1]
    set lower [format "RECT  %g %g %g %g ;" $x0 $y0 $x1 $yn]
    set upper [format "RECT  %g %g %g %g ;" $x0 $yn $xn $y1]
    set channel [open $partial]
    set text [read $channel]
    close $channel
    set count [regsub -all -line "^(\\s*)[string map {. \\.} $full]\$" $text "\\1$lower\n\\1$upper" text]
    if {$count == 0} { error "no full-box obstruction found in $partial" }
    set channel [open $partial w]
    puts -nonewline $channel $text
    close $channel
    puts "LEF $count obstructions cut to the L, notch corner at ($xn, $yn)"
  }
  lib {
    write_timing_model -library_name $::env(VIEW_NAME) $partial

    set channel [open $partial]
    set text [read $channel]
    close $channel

    # SUPPLY PINS
    # write_timing_model lists the supply ports as plain input pins. Each becomes a pg_pin
    # on a voltage_map of its own, power at the library's nominal voltage and ground at 0.
    if {![regexp {\n([ \t]*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text nominal indent voltage]} {
      error "no nom_voltage in $partial"
    }
    set maps {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      switch [$bterm getSigType] {
        POWER { lassign [list primary_power $voltage] type level }
        GROUND { lassign [list primary_ground 0] type level }
        default continue
      }
      set name [$bterm getName]
      set group "\n(\[ \t\]*)pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}"
      set pg "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : \"$name\";\n\\1  pg_type : $type;\n\\1}"
      if {[regsub $group $text $pg text] != 1} { error "supply $name is not a plain pin of $partial" }
      lappend maps [list $type "\n${indent}voltage_map ($name, $level);"]
    }
    if {![llength $maps]} { error "the design has no supply ports" }
    set maps [join [lmap map [lsort -decreasing -index 0 $maps] {lindex $map 1}] {}]
    set text [string map [list $nominal $nominal$maps] $text]

    set channel [open $partial w]
    puts $channel "/* Arcs through the SRAM macros rest on typical-only SRAM models and are estimates. */"
    puts -nonewline $channel $text
    close $channel
  }
  sdc {
    write_sdc -no_timestamp $partial

    # The integrator's tool reads this file alone, so nothing may point back at this machine.
    set channel [open $partial]
    foreach line [split [read $channel] \n] {
      if {[regexp {(^|[\s\{\["])/\w|(^|[;\[])\s*(source|proc)\M} $line]} {
        error "$partial refers to this machine: [string trim $line]"
      }
    }
    close $channel
  }
}
file rename -force $partial $::env(OUTPUT_VIEW)
