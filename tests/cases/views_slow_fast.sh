#!/bin/sh
set -e
views=$1
folder=$2
test -d "$views" && test -n "$folder"

# VIEW COPY
mkdir -p "$folder"
for view in "$views"/*; do ln -sfn "$(realpath "$view")" "$folder/"; done
rm -f "$folder/hdmr_ff.lib"

# The fast model becomes the slow one under the fast library's name, as a session with
# both corners loaded writes it: every arc then has the slow delays, so check-views with
# VIEW_DIR=folder must fail on the corners item.
sed -e 's/^library (hdmr_ss)/library (hdmr_ff)/' "$views/hdmr_ss.lib" > "$folder/hdmr_ff.lib"
grep -q '^library (hdmr_ff)' "$folder/hdmr_ff.lib"
