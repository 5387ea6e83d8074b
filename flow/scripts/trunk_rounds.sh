#!/bin/bash
# The trunk stage's rounds, one flow run (one router session) each.
# Usage: trunk_rounds.sh RESULTS_DIR ROOT FLOW_COMMAND...
# FLOW_COMMAND is the flow's make command with its settings; each round adds
# GLC_TRUNK_ROUND (and GLC_TRUNK_REPAIR) and runs trunk_route.tcl. Round 0
# writes the number of rounds. After the last, the rule check reads the trunk
# database, and each net it names with shapes off M6/M7 is routed again alone
# in a repair round; two such passes at most (the second with the windows of
# close pins cut apart as well), and a third read says the count
# they left. Exit status 0 when every round ended clean, 1 otherwise or when
# the check can't read the trunk; trunk shapes left after the second pass are
# said here and counted again by the rule check of the routed block.
set -u
results=$1
root=$2
shift 2
round=0
while :; do
  "$@" GLC_TRUNK_ROUND=$round run RUN_SCRIPT=$root/flow/scripts/trunk_route.tcl \
    RUN_LOG_NAME_STEM=5_1_trunk_route_$round || exit 1
  round=$((round + 1))
  rounds=$(cat "$results/5_1_trunk_rounds.txt") || exit 1
  [ "$round" -lt "$rounds" ] || break
done

# Each read writes every offending net to a file (the report lists 20 shapes a
# kind at most); the third read only says what the second repair pass left.
# The check reads no abstract here: the committed one belongs to another build,
# and the trunk database can have none while the reserved tracks are still
# obstructed (abstract.py refuses it, run r16).
for pass in 1 2 3; do
  check=$results/5_1_trunk_check_$pass.rpt
  named=$results/5_1_trunk_check_$pass.nets
  rm -f "$named"
  openroad -no_init -no_splash -python -exit "$root/scripts/rule_check.py" --db "$results/5_1_trunk.odb" \
    --no-abstract --out "$check" --trunk-nets "$named" > "$check.log" 2>&1
  status=$?
  if [ "$status" -gt 1 ] || [ ! -s "$check" ] || [ ! -f "$named" ]; then
    echo "trunk_rounds: the rule check could not read the trunk (status $status, $check.log)" >&2
    exit 1
  fi
  count=$(wc -l < "$named")
  if [ "$count" -eq 0 ]; then
    echo "trunk_rounds: no trunk shape off M6/M7 after repair pass $((pass - 1))"
    exit 0
  fi
  if [ "$pass" -eq 3 ]; then
    echo "trunk_rounds: $count trunk nets keep shapes off M6/M7 after two repair passes ($named)" >&2
    exit 0
  fi
  echo "trunk_rounds: repair pass $pass for $count nets:" $(cat "$named")
  # The second pass cuts the windows of pins under 0.3 um apart too. Kept whole,
  # two clock-gate pins 0.54 um wide, 0.11 um apart across and 0.23 um along,
  # were joined on M2 by a wire across both, 0.66 um past either pin (run r21,
  # clock_tap_1_group_1_net), in the main round and again in the first pass.
  merge=""
  [ "$pass" -eq 1 ] || merge="GLC_TRUNK_MERGE=0"
  while read -r net; do
    "$@" GLC_TRUNK_ROUND=$round GLC_TRUNK_REPAIR=$net $merge run RUN_SCRIPT=$root/flow/scripts/trunk_route.tcl \
      RUN_LOG_NAME_STEM=5_1_trunk_route_$round < /dev/null || exit 1
    round=$((round + 1))
  done < "$named"
done
