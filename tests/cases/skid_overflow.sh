#!/bin/sh
set -e
folder=$1
test -n "$folder"

# SOURCE COPY
mkdir -p "$folder"
cp -r rtl tb models design.json "$folder/"

# Admission ignores the free count of the skid queue, so decisions pile up past its 8 places
# whenever dispatch stalls. The probe must fail on the copy with a skid queue overflow:
#   make -f mk/bench.mk bench-probe BENCH_SOURCE=FOLDER BENCH_DIR=FOLDER/tb
sed -i "s/^\(    wire       room = \).*;\$/\11'b1;/" "$folder/rtl/link_in.v"
if ! grep -q "^    wire       room = 1'b1;\$" "$folder/rtl/link_in.v"; then
  echo "link_in.v did not change"
  exit 1
fi
