source $::env(FLOW_DIR)/init.tcl
load_design
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {![grt::have_routes]} { error "the database holds no global route" }

# DETAILED ROUTE
# The router stops after 24 iterations. The first run spent its last 50 on the same few
# markers, and the ECO stage routes the nets that still carry some.
file mkdir $::env(REPORT_DIR)
file delete -force $::env(REPORT_DIR)/droute_drc.rpt
detailed_route -output_drc $::env(REPORT_DIR)/droute_drc.rpt -output_maze $::env(REPORT_DIR)/droute_maze.log \
  -drc_report_iter_step 10 -droute_end_iter 24 -verbose 1

# ANTENNAS
# The technology LEF carries no antenna rules, so the check has nothing to measure and no
# diodes are inserted. It is kept so that its report shows that.
check_antennas -report_file $::env(REPORT_DIR)/droute_antenna.rpt

# CHECKS
# The markers are counted, and the database is kept even with some, so that the later
# stages and the sign-off run show every fault.
set markers 0
if {[file exists $::env(REPORT_DIR)/droute_drc.rpt]} {
  set report [open $::env(REPORT_DIR)/droute_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type:*" $line]} { incr markers }
  }
  close $report
}
puts "FIGURE droute violations $markers"
write_db $::env(OUTPUT_DB)
