#!/bin/bash

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
limit=300
threads=2
failed=0

if ! command -v rumur >/dev/null || ! command -v cc >/dev/null; then
  echo "FAIL rumur or cc not installed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$build"

# build NAME SOURCE EXTRA_RUMUR_OPTIONS
build() {
  rumur --threads $threads --set-capacity 268435456 $3 "$2" -o "$build/$1.c" >"$build/$1.rumur.log" 2>&1 &&
    cc -O2 -mcx16 -o "$build/$1" "$build/$1.c" -lpthread >"$build/$1.cc.log" 2>&1
}

# check NAME SOURCE OPTIONS: expect no error
check() {
  local start=$(date +%s)
  if ! build "$1" "$2" "$3"; then
    echo "FAIL $1: does not build, see $build/$1.rumur.log"
    failed=1
    return
  fi
  timeout $limit "$build/$1" >"$build/$1.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local states=$(grep -A2 "State Space Explored" "$build/$1.log" | grep -o "[0-9]* states")
  if [ $status -eq 124 ]; then
    echo "FAIL $1: ran past $limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$build/$1.log"; then
    echo "FAIL $1: $(grep -A2 'error trace for' "$build/$1.log" | tail -1 | sed 's/^[[:space:]]*//') (log $build/$1.log)"
    grep "not hit" "$build/$1.log"
    failed=1
  else
    echo "PASS $1: $states, $seconds s"
  fi
}

# pair SOURCE OUT: the lookup model with two requests, three slots and two miss registers
pair() {
  sed -e "s/^  REQUESTS: 3;/  REQUESTS: 2;/" -e "s/^  SLOTS: 4;/  SLOTS: 3;/" \
    -e "s/^  MISSES: 1;/  MISSES: 2;/" "$1" >"$2"
  grep -q "^  REQUESTS: 2;" "$2" && grep -q "^  SLOTS: 3;" "$2" && grep -q "^  MISSES: 2;" "$2"
}

# expect NAME SOURCE FLAG MESSAGE OPTIONS: with FLAG false the model must fail with MESSAGE
expect() {
  local source=$build/$1.m
  sed "s/^  $3: true;/  $3: false;/" "$2" >"$source"
  if ! grep -q "^  $3: false;" "$source"; then
    echo "FAIL $1: no constant $3 in $2"
    failed=1
    return
  fi
  if ! build "$1" "$source" "$5"; then
    echo "FAIL $1: does not build"
    failed=1
    return
  fi
  timeout $limit "$build/$1" >"$build/$1.log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL $1: ran past $limit s"
    failed=1
  elif grep -q "error(s) found" "$build/$1.log" && grep -qF "$4" "$build/$1.log"; then
    echo "PASS $1: $3 off gives \"$4\""
  else
    echo "FAIL $1: $3 off did not give \"$4\" (log $build/$1.log)"
    failed=1
  fi
}

messages="--deadlock-detection off"
lookup=""

messages_source=$here/glc_messages.m
lookup_source=$here/glc_lookup.m
pair_source=$build/glc_lookup_pair.m

check glc_messages "$messages_source" "$messages"
check glc_lookup "$lookup_source" "$lookup"
if pair "$lookup_source" "$pair_source"; then
  check glc_lookup_pair "$pair_source" "$lookup"
else
  echo "FAIL glc_lookup_pair: sizes not found in glc_lookup.m"
  failed=1
fi

# rules as first written
expect messages_ring_reset_flush "$messages_source" RING_RESET_KEEPS_HANDSHAKES \
  "flush request withdrawn before the acknowledge" "$messages"
expect lookup_stale_tag "$pair_source" TAG_WRITE_FORWARD \
  "a request with a new slot found its block fill-pending" "$lookup"

# seeded faults
expect messages_reset_flags "$messages_source" RESET_CLEARS_FLAGS \
  "a fill-pending block has its miss register" "$messages"
expect messages_flush_drain "$messages_source" FLUSH_DRAINS_ACCEPTED_ONLY \
  "every request completes and every flush ends" "$messages"
expect messages_snapshot_reset "$messages_source" CORE_RESET_HOLDS_RING_SIDE \
  "no count from before a core reset reaches the ring" "$messages"
expect messages_fill_interleave "$messages_source" L1_KEEPS_FILLS_WHOLE \
  "fill beat inside another fill" "$messages"
expect lookup_slot_forward "$pair_source" SLOT_WRITE_FORWARD \
  "a block has at most one slot" "$lookup"
expect lookup_stand_in "$pair_source" VICTIM_STAND_IN \
  "a slot named by a request holds that request's block" "$lookup"
expect lookup_decision_forward "$pair_source" DECISION_FORWARD \
  "a fill names a way reserved for its block" "$lookup"
expect lookup_way_named "$pair_source" WAY_VICTIM_UNNAMED \
  "a decode names a way holding the slot's block" "$lookup"
expect lookup_no_retry "$lookup_source" PENDING_MISS_RETRIES \
  "requests outstanding and nothing moves" "$lookup"
expect lookup_reset_flags "$pair_source" RESET_CLEARS_FLAGS \
  "a request with a new slot found its block fill-pending" "$lookup"

if [ $failed -ne 0 ]; then
  echo "MODEL CHECK FAILED"
  exit 1
fi
echo "MODEL CHECK PASSED"
