#!/bin/sh
# Build and check the tracker models with rumur. Exits non-zero on any error.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
limit=${MURPHI_TIME_LIMIT:-300}
mkdir -p "$out"

command -v rumur >/dev/null 2>&1 || { echo "FAIL rumur not found (apt-get install rumur)"; exit 1; }

failures=0

# check NAME MODEL EXPECT SED
# EXPECT is pass, or the text of the error that the variant must hit
check() {
    name=$1
    model=$2
    expect=$3
    edit=$4
    sed "$edit" "$here/$model.m" > "$out/$name.m"
    if ! rumur --threads 2 --pack-state off --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur did not accept the model (see $out/$name.rumur.log)"
        failures=$((failures + 1))
        return
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        echo "FAIL $name: the verifier did not compile (see $out/$name.cc.log)"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$out/$name.log" | tail -n 1)

    if [ $code -eq 124 ]; then
        echo "FAIL $name: no result within ${limit} s"
        failures=$((failures + 1))
        return
    fi
    if [ "$expect" = pass ]; then
        if [ $code -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            echo "PASS $name: $states, ${seconds} s"
        else
            reason=$(grep -A2 "error trace for" "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
            echo "FAIL $name: $reason ($states, ${seconds} s, trace in $out/$name.log)"
            failures=$((failures + 1))
        fi
    else
        if [ $code -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
            echo "PASS $name: fails as expected with \"$expect\" ($states, ${seconds} s)"
        else
            echo "FAIL $name: expected the error \"$expect\" ($states, ${seconds} s)"
            failures=$((failures + 1))
        fi
    fi
}

# message model, cut into two runs that each finish inside the time limit
one_slot='s/SLOTS: 2;/SLOTS: 1;/; s/SURVIVOR_ERRORS: true;/SURVIVOR_ERRORS: false;/'
two_slots='s/ENGINES: 2;/ENGINES: 1;/; s/SEGMENTS: 2;/SEGMENTS: 1;/; s/GENERATIONS: 4;/GENERATIONS: 2;/; s/SURVIVOR_FAULTS: true;/SURVIVOR_FAULTS: false;/; s/CORE_RESET: true;/CORE_RESET: false;/; s/ABANDON: true;/ABANDON: false;/'
short_reads='s/SLOTS: 2;/SLOTS: 1;/; s/SEGMENTS: 2;/SEGMENTS: 1;/; s/SURVIVOR_FAULTS: true;/SURVIVOR_FAULTS: false;/; s/CORE_RESET: true;/CORE_RESET: false;/; s/ABANDON: true;/ABANDON: false;/'

check messages_one_slot tracker_messages pass "$one_slot"
check messages_two_slots tracker_messages pass "$two_slots"
check decide_pipeline decide_pipeline pass 's/@@//'

# each rule that the models needed, switched off, must show its counterexample
check cex_commit_before_originals tracker_messages "committed shard not rebuilt in every segment" \
    "$one_slot; s/FIX_WAIT_ORIGINALS: true;/FIX_WAIT_ORIGINALS: false;/"
check cex_reuse_with_beats_in_flight tracker_messages "landing set takes data of a stale owner" \
    "$short_reads; s/FIX_BEAT_QUARANTINE: true;/FIX_BEAT_QUARANTINE: false;/"
check cex_attempt_reused tracker_messages "stale survivor read taken as current" \
    "$one_slot; s/FIX_ATTEMPT_WAIT: true;/FIX_ATTEMPT_WAIT: false;/"
check cex_new_slot_in_pipeline decide_pipeline "serial order" \
    "s/FIX_FREE_AFTER_WRITE: true;/FIX_FREE_AFTER_WRITE: false;/"

if [ $failures -ne 0 ]; then
    echo "model check: $failures failure(s)"
    exit 1
fi
echo "model check: all runs as expected"
