#!/bin/bash
# The ECO stage's own timing: each corner (SS, TT, FF) in each mode (func,
# shift) in a session of its own, six at once.
# Usage: eco_metal_timing.sh LABEL DB SDC LOG_DIR [POINTS] [--check]
# With --check, the stage stops on negative setup at SS or hold under +6 ps at
# any corner, in either mode. Exit status 1 on a failed limit, a session that
# failed, or a line that is missing.
set -u
label=$1 db=$2 sdc=$3 logs=$4 points=${5:-} check=${6:-}
here=$(dirname "$0")
pids=()
for corner in SS TT FF; do
  for mode in func shift; do
    GLC_ECO_TIMING_DB=$db GLC_ECO_TIMING_CORNER=$corner SIGNOFF_MODE=$mode GLC_ECO_TIMING_SDC=$sdc \
      GLC_ECO_TIMING_LABEL=$label GLC_ECO_TIMING_POINTS=$points \
      openroad -no_init -no_splash -exit "$here/eco_metal_timing.tcl" > "$logs/eco_timing_${label}_${corner}_${mode}.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  echo "eco_metal timing: a session failed (logs $logs/eco_timing_${label}_*.log)" >&2
  exit 1
fi
for corner in SS TT FF; do
  for mode in func shift; do
    log=$logs/eco_timing_${label}_${corner}_${mode}.log
    line=$(grep -h "^eco_metal timing $label $corner $mode: setup" "$log")
    if [ -z "$line" ]; then
      echo "eco_metal timing: no figures in $log" >&2
      exit 1
    fi
    echo "$line"
    grep -h "^eco_metal timing $label $corner $mode: point" "$log"
    if [ "$check" = "--check" ]; then
      setup=$(echo "$line" | sed -n 's/.*setup \(-\?[0-9.]*\) ps.*/\1/p')
      hold=$(echo "$line" | sed -n 's/.*hold \(-\?[0-9.]*\) ps.*/\1/p')
      if [ -z "$setup" ] || [ -z "$hold" ]; then
        echo "eco_metal timing: unread line: $line" >&2
        exit 1
      fi
      if [ "$corner" = SS ] && awk "BEGIN { exit !($setup < 0) }"; then
        echo "eco_metal timing: FAIL setup $setup ps at SS in $mode" >&2
        status=1
      fi
      if awk "BEGIN { exit !($hold < 6) }"; then
        echo "eco_metal timing: FAIL hold $hold ps at $corner in $mode, under +6 ps" >&2
        status=1
      fi
    fi
  done
done
exit $status
