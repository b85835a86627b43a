#!/bin/sh
set -e
folder=$1
test -n "$folder"

# MODEL COPY
mkdir -p "$folder"
sed 's/^\(  GATE_COMMIT_READ : \)true; /\1false;/' model/pipeline.m > "$folder/pipeline.m"
if ! grep -q '^  GATE_COMMIT_READ : false;' "$folder/pipeline.m"; then
  echo "pipeline.m did not change"
  exit 1
fi

# VERIFIER
rumur --quiet --threads 4 --deadlock-detection stuck --output "$folder/pipeline.c" "$folder/pipeline.m"
gcc -O2 -mcx16 -std=c11 -o "$folder/pipeline" "$folder/pipeline.c" -lpthread

# Without the commit-read term the tag outputs still hold the set of the last request
# when the commit compares them, so the verifier must stop on the compare invariant.
status=0
timeout 300 "$folder/pipeline" > "$folder/pipeline.log" 2>&1 || status=$?
if [ $status -eq 1 ] && grep -q 'invariant "commit compare sees the tag table" failed' "$folder/pipeline.log"; then
  echo "case model_no_commit_read: failed as it must"
else
  echo "case model_no_commit_read: verifier exit $status without the compare error, see $folder/pipeline.log"
  exit 1
fi
