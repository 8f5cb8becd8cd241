#!/bin/sh
# Tracker unit tests in both simulators; run from anywhere, exits non-zero on any failure
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_tracker"
mkdir -p "$out"
cd "$root"
files=$(sed 's#^#'"$root"'/#' tests/unit/tracker/files.f)
tb="$root/tests/unit/tracker/tb_tracker.sv"

verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -I"$root/tests/unit/tracker" --top-module tb_tracker -Mdir "$out/verilator" \
  $files "$tb" > "$out/verilator_build.log" 2>&1 || { tail -40 "$out/verilator_build.log"; exit 1; }
"$out/verilator/Vtb_tracker" "$@" | tee "$out/verilator.log"
grep -q "^PASS tracker unit tests" "$out/verilator.log"

"$root/tools/simulate.sh" -I "$root/tests/unit/tracker" $files "$tb" --top tb_tracker --seed 1 "$@" | tee "$out/event.log"
grep -q "^PASS tracker unit tests" "$out/event.log"
