# ROUTER CHECK OF THE WHOLE ECO DATABASE
# The scratch session of flow/eco_route.py holds every other wire as a special net, and its
# own check does not apply corner spacing and end-of-line rules between a routed net and a
# special one: on the sixth full pass it reported 0 markers, and the same router's check of
# the final database found 309, each between a rerouted net and a held one. Here the
# router's check runs over the whole database that a round wrote, with every net
# ordinary. The signal and clock nets that its markers name are written to ECO_NEXT_NETS
# and the database to ECO_NEXT_DEF, from which the next round routes those nets again.
#
# Environment: INPUT_DB, ECO_THREADS, ECO_FULL_DRC, ECO_NEXT_NETS, ECO_NEXT_DEF.
read_db $::env(INPUT_DB)
set_thread_count $::env(ECO_THREADS)
file delete -force $::env(ECO_FULL_DRC)
drt::check_drc -output_file $::env(ECO_FULL_DRC)
if {![file exists $::env(ECO_FULL_DRC)]} {
  utl::error FLW 1 "the router's check wrote no report"
}
set handle [open $::env(ECO_FULL_DRC)]
set report [read $handle]
close $handle
set block [ord::get_db_block]
set markers [regexp -all {violation type:} $report]
set named [lsort -unique [regexp -all -inline {net:\S+} $report]]
set nets {}
set other {}
foreach item $named {
  set name [string range $item 4 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # The same name with its bus brackets escaped, as the database keeps escaped names.
    set name [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 2 "a marker names net $name, which is not in the database"
  }
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    lappend nets $name
  } else {
    lappend other $name
  }
}
set handle [open $::env(ECO_NEXT_NETS) w]
if {[llength $nets]} { puts $handle [join $nets \n] }
close $handle
puts "FIGURE eco_route_check markers $markers signal_nets [llength $nets] other_nets [llength $other]"
if {$markers > 0} {
  write_def $::env(ECO_NEXT_DEF)
}
