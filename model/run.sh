#!/bin/sh
# Murphi model runs
set -e

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$here/../build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$work"

for name in append dispatch; do
  echo "model $name: generating the verifier"
  rumur --deadlock-detection stuttering --threads "$threads" \
    --output "$work/$name.c" "$here/$name.m"

  echo "model $name: compiling"
  cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c"

  # Stop a run that passes five minutes, because a model that long must be cut down
  echo "model $name: checking"
  status=0
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  grep -E 'states, .* rules fired' "$work/$name.log" || true
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work/$name.log"; then
    grep -E -A2 'error trace for' "$work/$name.log" || true
    echo "model $name: FAIL (exit $status, log $work/$name.log)"
    exit 1
  fi
  echo "model $name: pass"
done
