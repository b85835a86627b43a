#!/bin/sh
folder=$1
test -n "$folder" || exit 1

# PATCHED COPY
# The RTL with the install way fixed when the refill starts, as before the valid-way record:
# the demand refill takes the first invalid way that its own lookup saw and the prefetch the
# round-robin way. An install into a set with invalid ways can then overwrite a cached
# entry, so the install bench must fail on the copy.
rm -rf "$folder"
make --no-print-directory src SRC_DIR="$folder/src" || exit 1
patch -p1 -d "$folder/src" --no-backup-if-mismatch < tests/cases/install_way_at_start.patch || exit 1
if grep -q "g_record" "$folder/src/rtl/lookup.v"; then
  echo "lookup.v did not change"
  exit 1
fi

# INSTALL BENCH
if make --no-print-directory -f mk/bench.mk bench-install BENCH_SOURCE="$folder/src" BENCH_DIR="$folder/tb"; then
  echo "case install_way_at_start: the install bench passed"
  exit 1
fi
test -x "$folder/tb/install/Vhdmr_install_tb" || { echo "case install_way_at_start: the install bench did not build"; exit 1; }
for check in "second demand refill of bias table line" "took the host path, the device path required"; do
  if ! grep -q "^ERROR .*$check" "$folder/tb/install/install.log"; then
    echo "case install_way_at_start: the install bench failed, but not with: $check"
    exit 1
  fi
done
grep '^case [12]:' "$folder/tb/install/install.log"
echo "case install_way_at_start: failed as it must"
