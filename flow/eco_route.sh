#!/bin/sh
# ECO ROUTE IN ROUNDS
# Round 1 routes the nets that the ECO edit listed, in the scratch session of
# flow/eco_route.py, from the patched design. After each round the router checks the whole
# database that the round wrote, with every net ordinary (the Tcl script below). While
# markers remain, the next round starts from that database and routes again every signal
# and clock net that they name, the held side of each pair too. At most ECO_ROUNDS rounds
# (1 unless set; the seventh full pass ran 5 without converging); the database of the last round is the output either way, and the
# markers left are printed, so that the sign-off run's routing check reads them.
set -eu
dir=$(dirname "$ECO_NETS")
rounds=${ECO_ROUNDS:-1}
# The check's script stands here, so that the ECO stage's signature, which reads this file,
# covers it.
check="$dir/eco_markers.tcl"
cat > "$check" <<'TCL'
# ROUTER CHECK OF THE WHOLE ECO DATABASE (written by flow/eco_route.sh)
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
TCL
final=$OUTPUT_DB
: > "$ECO_MORE_NETS"
: > "$dir/no_cells.txt"
def=$ECO_DEF_IN
db=$ECO_DB_IN
nets=$ECO_NETS
cells=$ECO_CELLS
round=1
while :; do
    echo "ECO round $round: $(wc -w < "$nets") listed nets"
    out="$dir/round_$round.odb"
    ECO_DEF_IN=$def ECO_DB_IN=$db ECO_NETS=$nets ECO_CELLS=$cells OUTPUT_DB=$out \
        openroad -python -no_splash -exit flow/eco_route.py
    next="$dir/round_$((round + 1))_nets.txt"
    INPUT_DB=$out ECO_FULL_DRC="$dir/round_$round.drc" ECO_NEXT_NETS=$next ECO_NEXT_DEF="$dir/round_$round.def" \
        openroad -no_splash -exit "$check"
    markers=$(grep -c "violation type:" "$dir/round_$round.drc" || true)
    echo "FIGURE eco_route round $round markers $markers"
    if [ "$markers" -eq 0 ]; then
        cp "$out" "$final"
        exit 0
    fi
    if [ "$round" -ge "$rounds" ] || [ ! -s "$next" ]; then
        echo "ECO route: $markers markers remain after $round rounds"
        cp "$out" "$final"
        exit 0
    fi
    def="$dir/round_$round.def"
    db=$out
    nets=$next
    cells="$dir/no_cells.txt"
    round=$((round + 1))
done
