#!/usr/bin/env bash
# Slice floorplan and scan check
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 PLACED_ODB FLOW_CONFIG" >&2
  exit 2
fi
odb=$(realpath "$1")
config=$(realpath "$2")
here=$(dirname "$(realpath "$0")")
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# Read the flow's settings as make resolves them
echo "check_floorplan: reading settings from $config"
settings=$(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$config" \
  print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-FSR_MACRO_HALO \
  print-FSR_SCAN_CHAINS print-FSR_SCAN_CHAIN_LIMIT print-FSR_BANK_REGEXP \
  print-FSR_BUFFER_REGEXP print-IO_PLACER_H print-IO_PLACER_V)
while IFS= read -r line; do
  name=${line%%: *}
  value=${line#*: }
  if [ -z "$value" ] || [ "$value" = "$line" ]; then
    echo "check_floorplan: FAIL setting $name is empty" >&2
    exit 1
  fi
  export "CHECK_$name=$value"
done <<< "$settings"

# Judge the placed database
export CHECK_ODB=$odb
timeout 600 openroad -exit -no_init -threads 1 "$here/check_floorplan.tcl"
