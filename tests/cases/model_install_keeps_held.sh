#!/bin/sh
set -e
folder=$1
test -n "$folder"

# MODEL COPY
# The install still clocks both groups but clears neither held set.
mkdir -p "$folder"
sed '/^      if !stale then$/,/^      endif;$/{/^        clear\(Tags\|Biases\)();$/d}' model/pipeline.m > "$folder/pipeline.m"
if [ $(( $(wc -l < model/pipeline.m) - $(wc -l < "$folder/pipeline.m") )) -ne 2 ]; then
  echo "pipeline.m did not lose the two clears of the install"
  exit 1
fi

# VERIFIER
rumur --quiet --threads 4 --deadlock-detection stuck --output "$folder/pipeline.c" "$folder/pipeline.m"
gcc -O2 -mcx16 -std=c11 -o "$folder/pipeline" "$folder/pipeline.c" -lpthread

# The next read of the installed set finds its held set and is not clocked, so the
# decision sees the word the install replaced.
status=0
timeout 300 "$folder/pipeline" > "$folder/pipeline.log" 2>&1 || status=$?
if [ $status -eq 1 ] && grep -q 'invariant "decision sees the tag and bias tables" failed' "$folder/pipeline.log"; then
  echo "case model_install_keeps_held: failed as it must"
else
  echo "case model_install_keeps_held: verifier exit $status without the decision error, see $folder/pipeline.log"
  exit 1
fi
