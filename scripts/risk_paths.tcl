set failures 0

proc fail {item detail} {
  incr ::failures
  puts "FAIL $item $detail"
}

proc finish {} {
  puts [expr {$::failures ? "CHECK FAIL $::failures items" : "CHECK PASS"}]
  exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
# The figures mean something only with extracted wires, so a missing SPEF fails instead
# of falling back on an estimate.
foreach {item name} {database RISK_DB parasitics RISK_SPEF constraints SDC_FILE} {
  set file [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$file eq "" || ![file isfile $file]} { fail $item "$name '$file' not found" }
}
if {[info exists ::env(RISK_GROUPS)] && $::env(RISK_GROUPS) ne "" && ![file isfile $::env(RISK_GROUPS)]} {
  fail groups "RISK_GROUPS '$::env(RISK_GROUPS)' not found"
}
if {$failures} finish

# DATABASE AT THE SLOW CORNER
source $::env(FLOW_DIR)/init.tcl
read_db $::env(RISK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RISK_SPEF)
set block [ord::get_db_block]

# LIBERTY VIEWS
# A master without a Liberty view breaks every path through it.
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[sta::find_liberty_cell [$master getName]] eq "NULL"} { dict set missing [$master getName] 1 }
}
if {[dict size $missing]} {
  fail liberty "[dict size $missing] masters without a Liberty view [lrange [dict keys $missing] 0 3]"
}

# CONSTRAINTS
# The derates and the setup uncertainty are those of the SDC. The SDC propagates the
# clocks, and counts its port budgets from their arrival, only when it is told that the
# tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
sta::set_report_path_format full_clock_expanded

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0]]} {
  fail parasitics "no count of unannotated drivers in '[lindex $annotation 0]'"
}
set unannotated {}
foreach line [lrange $annotation 1 end] { dict set unannotated [string trim $line] 1 }

# REGISTER GROUPS
# Flat names after synthesis, which names a flop after the port that it drives (the head
# register is lnk_rsp_data, the capture flops lane_q and hb_q). A pattern with a slash
# names pins, any other names cells, or ports when no cell matches.
set groups {
  issue    {u_tracker.u_slots.ld_rd_valid_reg u_tracker.u_slots.ld_rd_slot[*]_reg
            u_tracker.u_slots.hb_rd_valid_reg u_tracker.u_slots.hb_rd_idx[*]_reg}
  buffers  {u_landing.u_lane*.u_macro u_hostbuf.u_*.u_macro}
  read     {u_landing.u_lane*.u_macro/rclk u_hostbuf.u_*.u_macro/clk}
  capture  {u_landing.lane_q[*]_reg u_hostbuf.hb_q[*]_reg}
  select   {u_merge.select_host[*]_reg}
  line     {u_merge.line_data[*]_reg}
  head     {u_merge.lnk_rsp_data[*]_reg}
  backlog  {u_merge.backlog[*][*]_reg}
  port     {lnk_rsp_data[*]}
  tags     {u_lookup.u_tag*.u_macro/clk}
  bias     {u_lookup.u_bias*.u_macro/clk}
  flip     {u_lookup.u_flip.match_reg}
  decision {u_lookup.dec_host_reg}
}
set regions {lookup track hostbuf landing merge}
foreach region $regions { dict set groups gate_$region u_clkrst.u_gate_$region.u_icg/ENA }

if {[info exists ::env(RISK_GROUPS)] && $::env(RISK_GROUPS) ne ""} {
  source $::env(RISK_GROUPS)
  puts "GROUPS from $::env(RISK_GROUPS)"
}

set objects {}
dict for {name patterns} $groups {
  set found {}
  foreach pattern $patterns {
    if {[string match */* $pattern]} {
      set matches [get_pins -quiet $pattern]
    } else {
      set matches [get_cells -quiet $pattern]
      if {![llength $matches]} { set matches [get_ports -quiet $pattern] }
    }
    if {![llength $matches]} { fail group_$name "$pattern matches no pin, cell or port" }
    lappend found {*}$matches
  }
  if {[llength $found]} { dict set objects $name $found }
}

# WORST PATHS
proc label {names} {
  set patterns {}
  foreach name $names { lappend patterns {*}[dict get $::groups $name] }
  return [regsub -all {_reg(?= |$)} [join $patterns] ""]
}

proc members {names} {
  set found {}
  foreach name $names {
    if {![dict exists $::objects $name]} { return {} }
    lappend found {*}[dict get $::objects $name]
  }
  return $found
}

# Launch and capture edges from the report, so that a multicycle path shows as more
# than one cycle and a max delay as no cycle at all.
proc cycles {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  set period [get_property [get_property $end endpoint_clock] period]
  if {[$end is_path_delay] || [llength $edges] != 4 || $period <= 0} { return max_delay }
  return [format %g [expr {([lindex $edges 3] - [lindex $edges 1]) / $period}]]
}

proc unannotated_nets {end} {
  set bare {}
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $::unannotated $pin]} { lappend bare $pin }
  }
  return $bare
}

proc worst {from to} {
  set options [list -to $to -path_delay max]
  if {[llength $from]} { lappend options -from $from }
  set ends [find_timing_paths {*}$options]
  set best {}
  foreach end $ends {
    if {$best eq "" || [get_property $end slack] < [get_property $best slack]} { set best $end }
  }
  return $best
}

proc figure {title from to} {
  set sources [members $from]
  set sinks [members $to]
  if {![llength $sources] || ![llength $sinks]} {
    fail $title "no path searched, a group of [label [concat $from $to]] is empty"
    return 0
  }
  set end [worst $sources $sinks]
  if {$end eq ""} {
    fail $title "no constrained path from [label $from] to [label $to]"
    return 0
  }
  set bare [unannotated_nets $end]
  if {[llength $bare]} { fail $title "drivers without parasitics on the worst path: [lrange $bare 0 3]" }
  set cycles [cycles $end]
  puts [format "RISK %s %s -> %s slack_ps %.1f cycles %s objects %d -> %d worst %s -> %s" \
    $title [label $from] [label $to] [get_property $end slack] $cycles [llength $sources] [llength $sinks] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  return $cycles
}

# MERGE PATH
# Stage k is the path timed in cycle S+k, where S is the issue cycle.
set total 0
set timed 0
foreach {stage from to} {
  0 issue   buffers
  1 read    capture
  2 capture line
  3 line    {head backlog}
  4 head    port
} {
  set cycles [figure "merge stage $stage" $from $to]
  if {[string is double -strict $cycles] && $cycles > 0} {
    set total [expr {$total + $cycles}]
    incr timed
  }
}
if {$timed == 5} { puts [format "RISK merge cycles %g from issue to lnk_rsp_data" $total] }
figure "merge select" select line

# BIAS DECISION
figure "bias tag_compare" tags decision
figure "bias page_select" bias decision
figure "bias flip_match" flip decision

# EXCEPTIONS
# The exceptions that the engine holds are read back from write_sdc, in a safe
# interpreter where each object command returns kind:name words.
proc record {command args} { lappend ::exceptions [list $command $args] }
proc object_names {kind args} { lmap name [lindex $args end] { string cat $kind : $name } }

set exceptions {}
set written [file tempfile written_sdc]
close $written
write_sdc $written_sdc
set sandbox [interp create -safe]
$sandbox eval { proc unknown {args} {} }
foreach {command kind} {get_clocks clock get_ports port get_pins pin get_cells cell get_nets net} {
  interp alias $sandbox $command {} object_names $kind
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  interp alias $sandbox $command {} record $command
}
set status [catch { $sandbox invokehidden source $written_sdc } message]
interp delete $sandbox
set channel [open $written_sdc]
set commands [regexp -all -line {^set_(false_path|multicycle_path|max_delay|min_delay)\M} [read $channel]]
close $channel
file delete $written_sdc
if {$status} {
  fail exceptions "write_sdc output not read back: $message"
} elseif {$commands != [llength $exceptions]} {
  fail exceptions "[llength $exceptions] of $commands exception commands read back"
} else {
  puts "EXCEPTIONS $commands in the constraints"
}

# An exception covers an enable path when its -from names a startpoint of the enable
# cone or that startpoint's clock, each -through names a pin, cell or net of the cone,
# and its -to names the gate, its ENA pin or its clock. A missing part covers everything.
# Flattening runs until the text stops changing, because a name with brackets (the macro
# gates' g_macro_gate[0]) stays braced when only the word count is compared.
proc flatten {words} {
  while {[set flat [concat {*}$words]] ne $words} { set words $flat }
  return $words
}

proc covers {arguments from through to} {
  set parts {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word -> edge part]} {
      incr i
      lappend parts $part [flatten [lindex $arguments $i]]
    }
  }
  set known [dict create from $from through $through to $to]
  foreach {part names} $parts {
    set hit 0
    foreach name $names {
      if {[dict exists $known $part $name]} { set hit 1; break }
    }
    if {!$hit} { return 0 }
  }
  return 1
}

proc owner {pin} { regsub {/[^/]*$} [get_full_name $pin] "" }

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

# GATE ENABLES
# Every startpoint of an enable cone must reach its gate through the gate's own setup
# check one core cycle after launch and its hold check at the launch edge, and no
# exception may cover the cone.
proc enable {label pin} {
  set title "gate $label"
  set cell [get_cells -of_objects $pin]
  set gate [get_full_name $cell]

  set from {}
  set starts {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set name [owner $start]
    dict set starts $name 1
    dict set from pin:[get_full_name $start] 1
    dict set from [expr {[string match */* [get_full_name $start]] ? "cell" : "port"}]:$name 1
    foreach clock [clock_names $start] { dict set from clock:$clock 1 }
  }
  set through {}
  foreach cone [get_fanin -to $pin -flat] {
    dict set through pin:[get_full_name $cone] 1
    dict set through cell:[owner $cone] 1
    set net [get_nets -quiet -of_objects $cone]
    if {[llength $net]} { dict set through net:[get_full_name $net] 1 }
  }
  set to [dict create pin:[get_full_name $pin] 1 cell:$gate 1]
  foreach clock [clock_names [$cell find_pin CLK]] { dict set to clock:$clock 1 }

  set covering {}
  foreach exception $::exceptions {
    lassign $exception command arguments
    if {[covers $arguments $from $through $to]} { lappend covering "$command [flatten $arguments]" }
  }

  set odd {}
  foreach side {max min} {
    set reached {}
    foreach end [find_timing_paths -to $pin -path_delay $side -group_path_count 100000 -endpoint_path_count 100000] {
      dict set reached [owner [get_property $end startpoint]] 1
      set cycles [cycles $end]
      if {![$end is_check] || $cycles ne [expr {$side eq "max" ? 1 : 0}]} {
        lappend odd "$side path from [get_full_name [get_property $end startpoint]] ($cycles cycles)"
      }
    }
    foreach name [dict keys $starts] {
      if {![dict exists $reached $name]} { lappend odd "no $side path from $name" }
    }
  }

  set odd [lsort -unique $odd]
  set end [worst {} $pin]
  if {$end eq ""} {
    fail $title "no constrained path to [get_full_name $pin]"
    return
  }
  set bare [unannotated_nets $end]
  if {[llength $bare]} { fail $title "drivers without parasitics on the worst path: [lrange $bare 0 3]" }
  puts [format "RISK gate %s enable slack_ps %.1f cycles %s startpoints %d exceptions %s worst %s" \
    $label [get_property $end slack] [cycles $end] [dict size $starts] \
    [expr {[llength $covering] + [llength $odd] ? [llength $covering] + [llength $odd] : "none"}] \
    [get_full_name [get_property $end startpoint]]]
  foreach line [concat $covering $odd] { fail "$title exception" $line }
}

# The regional gates go by region, and every other clock gate, such as a lookup macro's
# own gate, by its instance name.
set regional {}
foreach region $regions {
  if {![dict exists $objects gate_$region]} continue
  set pin [lindex [dict get $objects gate_$region] 0]
  dict set regional [owner $pin] 1
  enable $region $pin
}

set others {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  if {![dict exists $regional [get_full_name $cell]]} { lappend others [list [get_full_name $cell] [$cell find_pin ENA]] }
}
puts "GATES [expr {[dict size $regional] + [llength $others]}] clock gates, [dict size $regional] regional"
foreach entry [lsort -dictionary -index 0 $others] { enable {*}$entry }

finish
