#!/bin/sh
# ECO ROUTE
# Routes the patched database as a whole (flow/eco_route.py). The router's markers are
# printed and left in ECO_DRC; the output database is written either way, so that the
# sign-off run's routing check reads what is left. The earlier scratch-session route in
# rounds, each ended by the router's check of the whole database, did not converge on the
# seventh full pass (run record "Seventh full pass").
# A route that stops on a pin without an access point (DRT-1231) runs again with the
# wires of that pin's cell cleared, three times at most. The list starts with the pin
# that stopped the ECO route of the release 1.3 full pass after 1,945 s, so that the same
# edit does not pay for the stopped attempt again.
set -eu
ECO_RIPUP_PINS=${ECO_RIPUP_PINS:-$(dirname "$ECO_NETS")/ripup_pins.txt}
printf '%s\n' 'u_merge.backlog\[1\]\[481\]_reg/SE' > "$ECO_RIPUP_PINS"
for attempt in 1 2 3; do
  log="$ECO_RIPUP_PINS.attempt$attempt.log"
  status=0
  OUTPUT_DB=$OUTPUT_DB ECO_RIPUP_PINS=$ECO_RIPUP_PINS openroad -python -no_splash -exit flow/eco_route.py > "$log" 2>&1 || status=$?
  grep -v '^swig/python detected a memory leak' "$log" || true
  if [ "$status" -eq 0 ]; then exit 0; fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -n 1)
  if [ -z "$pin" ]; then exit "$status"; fi
  echo "$pin" >> "$ECO_RIPUP_PINS"
  echo "ECO route attempt $attempt stopped on $pin without an access point; again with its cell's wires cleared"
done
exit 1
