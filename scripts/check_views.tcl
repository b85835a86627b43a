set folder $::env(VIEW_DIR)
set design $::env(TOP)
set checks 0
set failures 0

proc result {ok item detail} {
  incr ::checks
  if {!$ok} { incr ::failures }
  puts [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc head_of {path size} {
  set channel [open $path rb]
  set text [read $channel $size]
  close $channel
  return $text
}

# Warnings and errors that a command printed, and the first of them.
proc messages {output} {
  set lines [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $output]
  return [list [llength $lines] [lindex $lines 0]]
}

proc difference {names others} {
  set missing {}
  foreach name $names { if {![dict exists $others $name]} { lappend missing $name } }
  return $missing
}

# FILES
set views [dict create gds $design.gds lef $design.lef lib_ss ${design}_ss.lib lib_ff ${design}_ff.lib \
  netlist $design.v spef $design.spef sdc_func ${design}_func.sdc sdc_shift ${design}_shift.sdc]
set present {}
dict for {item name} $views {
  set path [file join $folder $name]
  set ok [expr {[file isfile $path] && [file size $path] > 0}]
  if {$ok} { dict set present $item $path }
  result $ok file [expr {$ok ? "$name, [file size $path] bytes" : "$name missing or empty in $folder"}]
}

# The GDS opens with its HEADER record and the SPEF names the design.
if {[dict exists $present gds]} {
  binary scan [head_of [dict get $present gds] 4] H8 header
  result [expr {$header eq "00060002"}] gds "header record $header"
}
if {[dict exists $present spef]} {
  set ok [regexp "^\\*SPEF\[^\\n\]*\\n\\*DESIGN \"$design\"" [head_of [dict get $present spef] 200]]
  result $ok spef [expr {$ok ? "design $design" : "no *SPEF header naming $design"}]
}

# Each SDC is read by the integrator's tool alone, so it must not point back at this machine.
foreach mode {func shift} {
  if {![dict exists $present sdc_$mode]} continue
  set channel [open [dict get $present sdc_$mode]]
  set found {}
  foreach line [split [read $channel] \n] {
    if {[regexp {(^|[\s\{\["])/\w|(^|[;\[])\s*(source|proc)\M|at_mean_arrival|mean_clock_arrival} $line]} {
      lappend found [string trim $line]
    }
  }
  close $channel
  result [expr {![llength $found]}] text_$mode \
    [expr {[llength $found] ? "[llength $found] lines refer to this machine, first: [lindex $found 0]" : "no path, source or helper"}]
}

# The Liberty files carry the note on the SRAM arcs.
foreach corner {ss ff} {
  if {![dict exists $present lib_$corner]} continue
  set ok [regexp {^/\*[^\n]*SRAM[^\n]*estimates[^\n]*\*/} [head_of [dict get $present lib_$corner] 400]]
  result $ok note_$corner [expr {$ok ? "SRAM arcs marked as estimates" : "no note on the SRAM arcs at the top"}]
}

# SUPPLY PINS
# VDD and VSS are pg_pin groups of the right type, each on a voltage_map of the library,
# VDD at its nominal voltage, and neither is a plain pin.
set supply_types {VDD primary_power VSS primary_ground}
foreach corner {ss ff} {
  if {![dict exists $present lib_$corner]} continue
  set channel [open [dict get $present lib_$corner]]
  set text [read $channel]
  close $channel
  set nominal {}
  regexp {\n\s*nom_voltage\s*:\s*([-0-9.eE+]+)\s*;} $text -> nominal
  set faults {}
  set found {}
  dict for {name type} $supply_types {
    if {[regexp "\\n\\s*pin\\s*\\(\\s*\"?$name\"?\\s*\\)" $text]} { lappend faults "$name is a plain pin" }
    set groups [regexp -all -inline "\\n\\s*pg_pin\\s*\\(\\s*\"?$name\"?\\s*\\)\\s*\\{(\[^\{\}\]*)\\}" $text]
    if {[llength $groups] != 2} {
      lappend faults "[expr {[llength $groups] / 2}] pg_pin groups of $name"
      continue
    }
    set pg_type none
    set voltage_name {}
    regexp {pg_type\s*:\s*"?(\w+)"?\s*;} [lindex $groups 1] -> pg_type
    regexp {voltage_name\s*:\s*"?(\w+)"?\s*;} [lindex $groups 1] -> voltage_name
    if {$pg_type ne $type} { lappend faults "$name has pg_type $pg_type, not $type" }
    if {$voltage_name eq ""} {
      lappend faults "$name has no voltage_name"
      continue
    }
    set maps [regexp -all -inline "\\n\\s*voltage_map\\s*\\(\\s*\"?$voltage_name\"?\\s*,\\s*(\[-0-9.eE+\]+)\\s*\\)" $text]
    if {[llength $maps] != 2} {
      lappend faults "[expr {[llength $maps] / 2}] voltage_map entries for $voltage_name"
      continue
    }
    set level [lindex $maps 1]
    set wanted [expr {$type eq "primary_power" ? $nominal : 0}]
    if {$wanted eq ""} {
      lappend faults "no nom_voltage for $voltage_name"
      continue
    }
    if {$level != $wanted} {
      lappend faults "$voltage_name at $level V, not $wanted V"
      continue
    }
    lappend found "$name $pg_type at $level V"
  }
  result [expr {![llength $faults]}] pg_$corner [join [expr {[llength $faults] ? $faults : $found}] {, }]
}

# CORNERS
# Each timing model is written in a session with its corner alone. Written with both
# corners loaded, the fast model takes the slow clock-to-output delays, which hides hold
# misses at the chip. So every clock-to-output arc of the fast model must be faster than
# the same arc of the slow one by a tenth at least, at the smallest load.
set fast_ratio 0.9
proc clock_to_output {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set delays {}
  set pattern {related_pin\s*:\s*"([^"]+)"\s*;\s*timing_type\s*:\s*rising_edge\s*;\s*cell_rise\([^)]*\)\s*\{\s*index_1\([^)]*\)\s*;\s*values\("\s*([-0-9.eE+]+)}
  foreach chunk [lrange [split [regsub -all {\n[ \t]*pin\("} $text "\x01"] "\x01"] 1 end] {
    set name [lindex [split $chunk \"] 0]
    foreach {-> clock delay} [regexp -all -inline $pattern $chunk] {
      dict set delays "$name from $clock" $delay
    }
  }
  return $delays
}
if {[dict exists $present lib_ss] && [dict exists $present lib_ff]} {
  set slow [clock_to_output [dict get $present lib_ss]]
  set fast [clock_to_output [dict get $present lib_ff]]
  set faults {}
  set worst 0
  set worst_arc none
  dict for {arc delay} $slow {
    if {![dict exists $fast $arc]} {
      lappend faults "$arc lacks in the fast model"
      continue
    }
    set ratio [expr {$delay > 0 ? [dict get $fast $arc] / $delay : 1e9}]
    if {$ratio > $worst} { lassign [list $ratio $arc] worst worst_arc }
    if {$ratio >= $fast_ratio} { lappend faults [format "%s %.1f ps fast, %.1f ps slow" $arc [dict get $fast $arc] $delay] }
  }
  foreach arc [difference [dict keys $fast] $slow] { lappend faults "$arc lacks in the slow model" }
  set ok [expr {[dict size $slow] > 0 && ![llength $faults]}]
  result $ok corners [format "%d clock-to-output arcs, %d faults (fast over %.2f of slow), largest ratio %.2f (%s)%s" \
    [dict size $slow] [llength $faults] $fast_ratio $worst $worst_arc \
    [expr {[llength $faults] ? ", first: [lindex $faults 0]" : ""}]]
}

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CLOCK_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }

# NETLIST
set ports {}
if {[dict exists $present netlist]} {
  set failed [catch {tee -variable output -quiet [list apply {{path top} { read_verilog $path; link_design $top }} \
    [dict get $present netlist] $design]} message]
  lassign [messages $output] count first
  if {!$failed} {
    foreach port [get_ports *] { dict set ports [get_name $port] 1 }
  }
  result [expr {!$failed && !$count && [dict size $ports]}] netlist \
    [expr {$failed ? "does not link: $message" : ($count ? "$count warnings, first: $first" : "[dict size $ports] ports")}]
}

# CONSTRAINTS
# Each mode is read into a mode of its own. Every object that the file names must exist
# in the netlist, so any warning fails.
foreach mode {func shift} {
  if {![dict exists $present sdc_$mode]} continue
  if {![dict size $ports]} {
    result 0 sdc_$mode "not read, no linked netlist"
    continue
  }
  set failed [catch {tee -variable output -quiet [list read_sdc -mode $mode [dict get $present sdc_$mode]]} message]
  lassign [messages $output] count first
  set unmatched [regexp -all -line {not found} $output]
  if {$failed} {
    result 0 sdc_$mode "does not read: $message"
  } elseif {$count} {
    result 0 sdc_$mode "$count warnings, $unmatched unmatched objects, first: $first"
  } else {
    set_mode $mode
    set clocks {}
    foreach clock [all_clocks] { lappend clocks [get_name $clock] }
    set clocks [lsort $clocks]
    result [expr {[llength $clocks] > 0}] sdc_$mode "clocks [join $clocks {, }]"
  }
}

# TIMING MODELS
# The reader keeps the supplies as power and ground ports apart from the signal pins,
# which must equal the netlist's ports.
set supplies {VDD VSS}
foreach corner {ss ff} {
  if {![dict exists $present lib_$corner]} continue
  set library ${design}_$corner
  set failed [catch {tee -variable output -quiet [list read_liberty [dict get $present lib_$corner]]} message]
  set cell [expr {$failed ? {} : [get_lib_cells -quiet $library/$design]}]
  if {$cell eq ""} {
    result 0 lib_$corner [expr {$failed ? "does not read: $message" : "no cell $library/$design"}]
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    if {![$pin is_bus]} { dict set pins [get_name $pin] 1 }
  }
  set extra [lsort [difference [dict keys $pins] $ports]]
  set lacking [difference [dict keys $ports] $pins]
  set power {}
  foreach name $supplies {
    set port [$cell find_liberty_port $name]
    if {$port ne "NULL" && [$port is_pwr_gnd]} { lappend power $name }
  }
  set arcs [llength [$cell timing_arc_sets]]
  result [expr {![llength $extra] && ![llength $lacking] && $power eq $supplies && $arcs > 0}] lib_$corner \
    [format "cell %s, %d pins (%d ports lacking, other pins: %s), supply ports %s, %d arc sets" $design [dict size $pins] \
       [llength $lacking] [expr {[llength $extra] ? [join $extra {, }] : "none"}] [expr {[llength $power] ? [join $power {, }] : "none"}] $arcs]
}

# ABSTRACT
if {[dict exists $present lef]} {
  set failed [catch {tee -variable output -quiet [list read_lef [dict get $present lef]]} message]
  lassign [messages $output] count first
  set master [expr {$failed ? "NULL" : [[ord::get_db] findMaster $design]}]
  if {$master eq "NULL" || ![$master isBlock]} {
    result 0 lef [expr {$failed ? "does not read: $message" : "no block $design"}]
  } else {
    set pins {}
    set power {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend power [$term getName]
      } else {
        dict set pins [$term getName] 1
      }
    }
    set extra [difference [dict keys $pins] $ports]
    set lacking [difference [dict keys $ports] $pins]
    set units [[ord::get_db] getDbuPerMicron]
    set obstructions [llength [$master getObstructions]]
    result [expr {!$count && ![llength $extra] && ![llength $lacking] && [lsort $power] eq $supplies && $obstructions}] lef \
      [format "block %s, %.2f x %.2f um, %d signal pins (%d lacking, %d extra), supplies %s, %d obstructions%s" \
         $design [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
         [dict size $pins] [llength $lacking] [llength $extra] [join [lsort $power] {, }] $obstructions \
         [expr {$count ? ", $count warnings, first: $first" : ""}]]

    # The north-east quarter is the empty notch, which the chip may route over.
    set notch_x [expr {[$master getWidth] / 2}]
    set notch_y [expr {[$master getHeight] / 2}]
    set over 0
    foreach box [$master getObstructions] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { incr over }
    }
    result [expr {$over == 0}] lef_notch "$over obstructions reach into the notch north-east of ([expr {double($notch_x) / $units}], [expr {double($notch_y) / $units}]) um"
  }
}

if {$failures} {
  puts "check-views: FAIL ($failures of $checks checks in $folder)"
  exit 1
}
puts "check-views: PASS ($checks checks in $folder)"
