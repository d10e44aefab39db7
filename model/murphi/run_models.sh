#!/usr/bin/env bash
# Builds and checks the deskew protocol models with Rumur.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD_DIR:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$out"

failed=0
for model in deskew_messages deskew_pipeline; do
  log=$out/$model.log

  if ! rumur --threads "$threads" --deadlock-detection stuck \
       --output "$out/$model.c" "$here/$model.m" > "$out/$model.rumur.log" 2>&1; then
    echo "FAIL $model: rumur could not translate the model (see $out/$model.rumur.log)"
    failed=1
    continue
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread \
       > "$out/$model.gcc.log" 2>&1; then
    echo "FAIL $model: verifier does not compile (see $out/$model.gcc.log)"
    failed=1
    continue
  fi

  start=$(date +%s)
  status=0
  timeout "$limit" "$out/$model" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $model: no result within $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    reason=$(grep -A 2 "error trace for the error" "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
    echo "FAIL $model: ${reason:-verifier exit status $status} (see $log)"
    failed=1
  else
    echo "PASS $model: $states states in $seconds s on $threads threads"
  fi
done

exit "$failed"
