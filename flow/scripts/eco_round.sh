#!/bin/bash
# A repair round, routed again where the detailed router found a pin
# without an access point
#
# Usage: eco_round.sh LOG_DIR [VAR=VALUE ...] COMMAND [ARG ...]
#
# The command is the flow's run of eco_timing.tcl, with RUN_LOG_NAME_STEM
# among its arguments. An incremental detailed route can stop with
# DRT-1231 on a pin whose net the round did not change: the round is then
# run again with the wires of those pins' nets taken up too (FSR_ECO_ACCESS
# lists the pins), up to three times. A pin named twice, or any other
# failure, fails the round.
log_dir=$1
shift
stem=
for arg in "$@"; do
  case $arg in
    RUN_LOG_NAME_STEM=*) stem=${arg#RUN_LOG_NAME_STEM=} ;;
  esac
done
if [ -z "$stem" ]; then
  echo "eco_round: the command names no RUN_LOG_NAME_STEM" >&2
  exit 1
fi
log=$log_dir/$stem.log
export FSR_ECO_ACCESS=$log_dir/$stem.access
rm -f "$FSR_ECO_ACCESS"
for try in 1 2 3; do
  env "$@" && exit 0
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log")
  if [ -z "$pins" ] || [ "$try" -eq 3 ]; then
    exit 1
  fi
  for pin in $pins; do
    if [ -e "$FSR_ECO_ACCESS" ] && grep -qxF -- "$pin" "$FSR_ECO_ACCESS"; then
      echo "eco_round: $stem stopped on $pin again" >&2
      exit 1
    fi
    printf '%s\n' "$pin" >> "$FSR_ECO_ACCESS"
  done
  cp "$log" "$log_dir/$stem.try$try.log"
  echo "eco_round: $stem try $try stopped on pins without an access point ($pins); their nets are routed again"
done
exit 1
