#!/bin/bash
# The trunk stage's rounds, one flow run (one router session) each.
# Usage: trunk_rounds.sh RESULTS_DIR ROOT FLOW_COMMAND...
# FLOW_COMMAND is the flow's make command with its settings; each round adds
# GLC_TRUNK_ROUND (and GLC_TRUNK_REPAIR) and runs trunk_route.tcl. Round 0
# writes the number of rounds. After the last, the rule check reads the trunk
# database, and each net it names with shapes off M6/M7 is routed again alone
# in a repair round; two such passes at most. Exit status 0 when every round
# ended clean, 1 otherwise; the count left is the rule check's business.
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

for pass in 1 2; do
  check=$results/5_1_trunk_check_$pass.rpt
  openroad -no_init -no_splash -python -exit "$root/scripts/rule_check.py" --db "$results/5_1_trunk.odb" \
    --lef "$root/views/glc.lef" --out "$check" > "$check.log" 2>&1
  status=$?
  if [ "$status" -gt 1 ] || [ ! -s "$check" ]; then
    echo "trunk_rounds: the rule check could not read the trunk (status $status, $check.log)" >&2
    exit 1
  fi
  # net names of the trunk section, from its header to the next blank line
  nets=$(awk '/^trunk segments off M6\/M7$/ {on = 1; next} on && /^$/ {exit} on {print $1}' "$check" | sort -u)
  if [ -z "$nets" ]; then
    echo "trunk_rounds: no trunk shape off M6/M7 after pass $((pass - 1)) of repair"
    exit 0
  fi
  echo "trunk_rounds: repair pass $pass for" $nets
  for net in $nets; do
    "$@" GLC_TRUNK_ROUND=$round GLC_TRUNK_REPAIR=$net run RUN_SCRIPT=$root/flow/scripts/trunk_route.tcl \
      RUN_LOG_NAME_STEM=5_1_trunk_route_$round || exit 1
    round=$((round + 1))
  done
done
echo "trunk_rounds: trunk shapes off M6/M7 remain after two repair passes ($check before the last)"
exit 0
