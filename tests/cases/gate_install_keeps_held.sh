#!/bin/sh
folder=$1
test -n "$folder" || exit 1

# PATCHED COPY
# The RTL with an install that leaves the bias held set valid. A request to the held set
# after an install then finds the bias macros unclocked, with the old word of the install's
# write cycle on the written way, so the gate probe must fail on the copy.
rm -rf "$folder"
make --no-print-directory src SRC_DIR="$folder/src" || exit 1
patch -p1 -d "$folder/src" --no-backup-if-mismatch < tests/cases/gate_install_keeps_held.patch || exit 1
if grep -q "end else if (install_go) begin" "$folder/src/rtl/lookup.v"; then
  echo "lookup.v did not change"
  exit 1
fi

# PROBE
if make --no-print-directory -f mk/bench.mk bench-probe BENCH_SOURCE="$folder/src" BENCH_DIR="$folder/tb"; then
  echo "case gate_install_keeps_held: the probe passed"
  exit 1
fi
test -x "$folder/tb/probe/obj/Vhdmr_tb" || { echo "case gate_install_keeps_held: the bench did not build"; exit 1; }
failed=$(grep -l '%Error.*hdmr_gate_probe' "$folder"/tb/probe/test=*.log | wc -l)
runs=$(ls "$folder"/tb/probe/test=*.log | wc -l)
if [ "$failed" -eq 0 ]; then
  echo "case gate_install_keeps_held: the bench failed, but not on the gate probe"
  exit 1
fi
grep -h -m 1 '%Error.*hdmr_gate_probe' "$folder"/tb/probe/test=*.log | head -n 3
echo "case gate_install_keeps_held: failed as it must ($failed of $runs runs stopped by the gate probe)"
