#!/bin/bash
# The trunk stage's route held to the project's trunk-joins check.
# Usage: trunk_confirm.sh RESULTS_DIR TRUNK_STAMP ROOT FLOW_COMMAND...
#
# The trunk stage's repair passes (trunk_rounds.sh) answer to the rule check,
# which takes every trunk shape within 0.5 um of a pin of its net as part of a
# via stack. Pins of one net under 0.3 um apart keep whole pin windows, so where
# three or more such pins lie close together, the router can join two of them
# that are further apart than 0.3 um by an M2 wire through a third pin's window.
# That wire passes the rule check and breaks the clock trunk rule (specification,
# Clock trunk). Here scripts/trunk_joins.py reads the trunk database as well as
# the rule check, and each net that either names is routed again alone in a
# repair round of trunk_route.tcl with the windows of all its pins cut apart
# (GLC_TRUNK_MERGE=0). Two repair passes at most; a trunk that still fails
# either check after them stops the stage, so that no route is built on it.
#
# The stage starts from the trunk stage's own result each time: its first run
# after the trunk stage keeps a copy of 5_1_trunk.odb and .def, and a rerun
# with the trunk stage unchanged starts from that copy. A repair round reads
# the database of the round before it, so the rounds continue from the round
# whose database equals the trunk stage's result.
# Exit status 0 when both checks pass, 1 otherwise or when a check can't run.
set -u
results=$1
trunk_stamp=$2
root=$3
shift 3
kept=$results/5_1_trunk_stage
stamp=$(cat "$trunk_stamp") || { echo "trunk_confirm: no trunk stage stamp $trunk_stamp" >&2; exit 1; }
if [ -f "$kept.stamp" ] && [ "$(cat "$kept.stamp")" = "$stamp" ]; then
  cp "$kept.odb" "$results/5_1_trunk.odb" && cp "$kept.def" "$results/5_1_trunk.def" || exit 1
  echo "trunk_confirm: starting from the trunk stage's result kept in $kept.odb"
else
  cp "$results/5_1_trunk.odb" "$kept.odb" && cp "$results/5_1_trunk.def" "$kept.def" &&
    echo "$stamp" > "$kept.stamp" || exit 1
fi

last=""
for database in "$results"/5_1_trunk_round_*.odb; do
  if cmp -s "$database" "$kept.odb"; then
    number=${database##*_round_}
    number=${number%.odb}
    if [ -z "$last" ] || [ "$number" -gt "$last" ]; then
      last=$number
    fi
  fi
done
if [ -z "$last" ]; then
  echo "trunk_confirm: no round database equals the trunk stage's result" >&2
  exit 1
fi
round=$((last + 1))

for pass in 1 2 3; do
  joins=$results/5_1_trunk_joins_$pass.rpt
  rule=$results/5_1_trunk_confirm_$pass.rpt
  rm -f "$joins.nets" "$rule.nets"
  openroad -no_init -no_splash -python -exit "$root/scripts/trunk_joins.py" --db "$results/5_1_trunk.odb" \
    --out "$joins" --nets "$joins.nets" > "$joins.log" 2>&1
  joins_status=$?
  openroad -no_init -no_splash -python -exit "$root/scripts/rule_check.py" --db "$results/5_1_trunk.odb" \
    --no-abstract --out "$rule" --trunk-nets "$rule.nets" > "$rule.log" 2>&1
  rule_status=$?
  if [ "$joins_status" -gt 1 ] || [ ! -s "$joins" ] || [ ! -f "$joins.nets" ]; then
    echo "trunk_confirm: trunk-joins could not read the trunk (status $joins_status, $joins.log)" >&2
    exit 1
  fi
  if [ "$rule_status" -gt 1 ] || [ ! -s "$rule" ] || [ ! -f "$rule.nets" ]; then
    echo "trunk_confirm: the rule check could not read the trunk (status $rule_status, $rule.log)" >&2
    exit 1
  fi
  nets=$(sort -u "$joins.nets" "$rule.nets")
  if [ -z "$nets" ]; then
    if [ "$joins_status" -ne 0 ]; then
      echo "trunk_confirm: trunk-joins failed and named no net ($joins)" >&2
      exit 1
    fi
    echo "trunk_confirm: trunk-joins and the rule check pass after repair pass $((pass - 1))"
    exit 0
  fi
  if [ "$pass" -eq 3 ]; then
    echo "trunk_confirm: after two repair passes these trunk nets still fail ($joins, $rule):" $nets >&2
    exit 1
  fi
  echo "trunk_confirm: repair pass $pass for" $nets
  for net in $nets; do
    "$@" GLC_TRUNK_ROUND=$round GLC_TRUNK_REPAIR=$net GLC_TRUNK_MERGE=0 run \
      RUN_SCRIPT=$root/flow/scripts/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunk_route_$round < /dev/null || exit 1
    round=$((round + 1))
  done
done
