#!/bin/sh
folder=$1
test -n "$folder" || exit 1

# PATCHED COPY
# The RTL without the commit read in the tag gate. A commit's set read that follows a
# request to another set then compares the entry with that set's tags, invalidates nothing,
# and the committed page keeps its old device bias once the tracker releases it. The commit
# bench must fail on the copy at the read of that page.
rm -rf "$folder"
make --no-print-directory src SRC_DIR="$folder/src" || exit 1
patch -p1 -d "$folder/src" --no-backup-if-mismatch < tests/cases/gate_no_commit_read.patch || exit 1
if grep -q "inval_read_go | tag_any_write" "$folder/src/rtl/lookup.v"; then
  echo "lookup.v did not change"
  exit 1
fi

# COMMIT BENCH
if make --no-print-directory -f mk/bench.mk bench-commit BENCH_SOURCE="$folder/src" BENCH_DIR="$folder/tb"; then
  echo "case gate_no_commit_read: the commit bench passed"
  exit 1
fi
test -x "$folder/tb/commit/Vhdmr_commit_tb" || { echo "case gate_no_commit_read: the commit bench did not build"; exit 1; }
if ! grep -q '^ERROR .* committed page: line [0-9a-f]* took the device path' "$folder/tb/commit/commit.log"; then
  echo "case gate_no_commit_read: the commit bench failed, but not on the committed page"
  exit 1
fi
echo "case gate_no_commit_read: failed as it must"
