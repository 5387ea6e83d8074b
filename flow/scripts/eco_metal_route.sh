#!/bin/bash
# The ECO's apply step and the flow's own detailed route, again after a
# DRT-1231 stop.
# Usage: eco_metal_route.sh RESULTS_DIR LOG_DIR ROOT CHANGE FLOW_COMMAND...
# The router can stop on a pin of a net that the change did not touch, saying
# that the pin has no access point (DRT-1231), although the base's route
# reached it. Each such pin goes into 5_1_eco_access.txt, and the apply step
# runs again from the base's copy and takes that pin's net's wiring off too,
# so that the route reaches the pin afresh. Four routes at most. The list
# starts from access.txt beside the change file, where the pins that an earlier
# run of the same ECO found can be kept to spare those routes. Exit status 0
# when the route step ended, 1 otherwise.
set -u
results=$1
logs=$2
root=$3
change=$4
shift 4
access=$results/5_1_eco_access.txt
# the change's name, for the record of spares that released changes took
name=$(basename "$(dirname "$change")"); name=${name#eco_}
known=$(dirname "$change")/access.txt
if [ -f "$known" ]; then cp "$known" "$access"; else : > "$access"; fi
for attempt in 1 2 3 4; do
  "$@" run RUN_SCRIPT=$root/flow/scripts/eco_metal_apply.tcl RUN_LOG_NAME_STEM=5_1_eco_apply \
    GLC_ECO_CHANGE=$change GLC_ECO_ACCESS=$access GLC_ECO_USED=$root/eco/spares_used.txt GLC_ECO_NAME=$name || exit 1
  if "$@" PRE_DETAIL_ROUTE_TCL=$root/flow/scripts/eco_metal_route_pre.tcl do-5_2_route; then
    echo "eco_metal_route: route $attempt ended, $(wc -l < "$access") nets unwired for pin access"
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$logs/5_2_route.log" | head -n 1)
  if [ -z "$pin" ] || grep -q -x -F "$pin" "$access"; then
    echo "eco_metal_route: route $attempt stopped ($logs/5_2_route.log)" >&2
    exit 1
  fi
  echo "eco_metal_route: route $attempt stopped at $pin without an access point; its net is unwired too"
  echo "$pin" >> "$access"
  cp "$logs/5_2_route.log" "$logs/5_2_route_$attempt.log"
done
echo "eco_metal_route: four routes stopped on pin access" >&2
exit 1
