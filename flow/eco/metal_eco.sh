#!/bin/bash
# Metal-only ECO of one level
set -u -o pipefail
if [ $# -lt 5 ]; then
  echo "usage: metal_eco.sh DESIGN CHANGE_LIST BASE_RESULTS WORK COMMAND [ARG ...]" >&2
  exit 2
fi
design=$1
changes=$2
base=$3
work=$4
shift 4
root=$(cd "$(dirname "$0")/../.." && pwd)
python=${ECO_PYTHON:-python3}
variant=metal_eco
results=$work/results/asap7/$design/$variant
logs=$work/logs/asap7/$design/$variant
start=$(date +%s)
step_start=$start
verdict=FAIL

# Print the wall time however the stage ends
finish() {
  local seconds=$(( $(date +%s) - start ))
  echo "metal_eco: $design $verdict, wall time $((seconds / 60)) min $((seconds % 60)) s"
}
trap finish EXIT

fail() {
  echo "metal_eco: $*"
  exit 1
}

step_done() {
  local now
  now=$(date +%s)
  echo "metal_eco: $1 took $((now - step_start)) s"
  step_start=$now
}

# Refuse a bad change list before any database is read
echo "metal_eco: checking $changes"
tclsh "$root/flow/eco/check_changes.tcl" "$changes" || fail "the change list is refused"

# Check the base and keep the work folder apart from it
for file in 6_final.odb 6_final.sdc 6_final.gds 6_final.spef; do
  [ -f "$base/$file" ] || fail "the base has no $base/$file"
done
base_real=$(realpath "$base")
work_real=$(realpath -m "$work")
case "$base_real/" in
  "$work_real"/*) fail "the work folder $work holds the base $base" ;;
esac
case "$work_real/" in
  "$base_real"/*) fail "the work folder $work lies inside the base $base" ;;
esac

# Clear the last run of this level
rm -rf "$work"/{results,logs,reports,objects}/asap7/"$design"/$variant
rm -rf "$work"/{base_instances,eco_instances,connected_pins,routed_nets,timing}.txt "$work/frozen" "$work/frozen.log"
mkdir -p "$results" "$logs"
cp "$base/6_final.sdc" "$results/6_1_fill.sdc"
cp "$base/6_final.sdc" "$results/6_final.sdc"

# Apply the changes and route the changed nets
# A detailed route that stops on a pin without an access point is run
# again with that pin's net taken up as well (flow/scripts/eco_round.sh).
echo "metal_eco: applying the changes to $base/6_final.odb"
"$root/flow/scripts/eco_round.sh" "$logs" FSR_ECO_CHANGES="$changes" FSR_ECO_BASE_ODB="$base/6_final.odb" \
  FSR_ECO_OUT="$work" "$@" run RUN_SCRIPT="$root/flow/eco/metal_eco.tcl" RUN_LOG_NAME_STEM=6_metal_eco \
  > "$work/route.log" 2>&1 || { tail -n 20 "$logs/6_metal_eco.log"; fail "the change or its routing failed"; }
grep -h '^metal_eco' "$logs/6_metal_eco.log"
step_done "changing and routing"

# Write the final database, parasitics and GDS of the result
echo "metal_eco: writing the final database and GDS in $results"
env "$@" do-6_report do-gds > "$work/final.log" 2>&1 || { tail -n 20 "$work/final.log"; fail "the final report or the GDS failed"; }
for file in 6_final.odb 6_final.spef 6_final.gds 6_final.v; do
  [ "$results/$file" -nt "$results/6_1_fill.sdc" ] || fail "the final step wrote no $results/$file"
done
step_done "final report and GDS"

# Time the base and the result in both modes at every corner
# Each session loads one corner, as sign-off does, so that a generated
# clock takes that corner's latency alone.
pins=$(cat "$work/connected_pins.txt")
for label in base eco; do
  folder=$results
  if [ $label = base ]; then
    folder=$base
  fi
  for mode in func shift; do
    if [ $mode = func ]; then
      sdc="$root/constraints/scan_en_idle.sdc $root/constraints/${design}_func.sdc"
    else
      sdc="$root/constraints/${design}_shift.sdc"
    fi
    for corner in slow fast; do
      stem=timing_${label}_${mode}_${corner}
      env FSR_TIMING_ODB="$folder/6_final.odb" FSR_TIMING_SPEF="$folder/6_final.spef" \
        FSR_TIMING_SDC="$sdc" FSR_TIMING_MODE=$mode FSR_TIMING_LABEL=$label FSR_TIMING_PINS="$pins" \
        "$@" run RUN_SCRIPT="$root/flow/eco/timing.tcl" RUN_LOG_NAME_STEM=$stem CORNERS=$corner > /dev/null 2>&1 \
        || { tail -n 10 "$logs/$stem.log"; fail "the timing session $stem failed"; }
      grep -h '^metal_eco_timing:' "$logs/$stem.log" | tee -a "$work/timing.txt" | grep -q ' setup .* hold ' \
        || fail "the timing session $stem reported no slack"
    done
  done
done
step_done "timing"

# Tabulate the worst slack before and after
echo "metal_eco: worst slack in ps, base and after the change"
printf '  %-6s %-6s %10s %10s %10s %10s\n' mode corner setup after hold after
awk '$5 == "setup" { key = $3 " " $4; slack[$2, key, "setup"] = $6; slack[$2, key, "hold"] = $9; keys[key] = 1 }
  END {
    for (key in keys) {
      split(key, part, " ")
      printf "  %-6s %-6s %10s %10s %10s %10s\n", part[1], part[2], slack["base", key, "setup"], \
        slack["eco", key, "setup"], slack["base", key, "hold"], slack["eco", key, "hold"]
    }
  }' "$work/timing.txt" | sort -k1,1 -k2,2r
grep ' pin ' "$work/timing.txt" | sed 's/^metal_eco_timing:/metal_eco: slack at/'

# Compare the result with the base by sign-off's frozen check
# The level's ECO configuration keeps the base layers, pins and outline of
# the base. Its figures count the cells added, removed, resized or moved
# and the nets routed again.
config="$root/signoff/${design}_eco.toml"
[ -f "$config" ] || fail "no sign-off configuration $config"
echo "metal_eco: sign-off's frozen check against $base"
# shellcheck disable=SC2086
(cd "$root" && signoff run "$config" --only frozen -D base="$base_real" -D eco="$(realpath "$results")" \
  ${ECO_FROZEN_VARS:-} --out "$work_real/frozen") > "$work/frozen.log" 2>&1
status=$?
cat "$work/frozen.log"
[ $status -eq 0 ] || fail "sign-off's frozen check failed (exit $status)"
grep -q '^PASS  *frozen' "$work/frozen.log" || fail "sign-off's frozen check did not pass"
"$python" -c 'import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
print("metal_eco: frozen figures: " + ", ".join(f"{key} {figures[key]}" for key in
  ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")))' \
  "$work/frozen/report.json" || fail "sign-off's frozen report has no figures"
step_done "frozen check"
verdict=PASS
