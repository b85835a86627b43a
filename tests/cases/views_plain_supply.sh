#!/bin/sh
set -e
views=$1
folder=$2
test -d "$views" && test -n "$folder"

# VIEW COPY
mkdir -p "$folder"
for view in "$views"/*; do ln -sfn "$(realpath "$view")" "$folder/"; done
rm -f "$folder/hdmr_ss.lib" "$folder/hdmr_ff.lib"

# Each pg_pin group of VDD and VSS goes back to the plain input pin that
# write_timing_model writes, so check-views with VIEW_DIR=folder must fail on both
# Liberty views.
for corner in ss ff; do
  sed -E -e 's/^([ \t]*)pg_pin\("(VDD|VSS)"\)/\1pin("\2")/' \
    -e 's/^([ \t]*)voltage_name : .*/\1direction : input;/' \
    -e 's/^([ \t]*)pg_type : .*/\1capacitance : 0.0000;/' \
    "$views/hdmr_$corner.lib" > "$folder/hdmr_$corner.lib"
  if cmp -s "$views/hdmr_$corner.lib" "$folder/hdmr_$corner.lib"; then
    echo "hdmr_$corner.lib did not change"
    exit 1
  fi
  grep -c -E '^[ \t]*pin\("(VDD|VSS)"\)' "$folder/hdmr_$corner.lib"
done
