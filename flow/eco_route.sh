#!/bin/sh
# ECO ROUTE IN ROUNDS
# Round 1 routes the nets that the ECO edit listed, in the scratch session of
# flow/eco_route.py, from the patched design. After each round the router checks the whole
# database that the round wrote, with every net ordinary (flow/eco_markers.tcl). While
# markers remain, the next round starts from that database and routes again every signal
# and clock net that they name, the held side of each pair too. At most ECO_ROUNDS rounds
# (5 unless set); the database of the last round is the output either way, and the
# markers left are printed, so that the sign-off run's routing check reads them.
set -eu
dir=$(dirname "$ECO_NETS")
rounds=${ECO_ROUNDS:-5}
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
        openroad -no_splash -exit flow/eco_markers.tcl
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
