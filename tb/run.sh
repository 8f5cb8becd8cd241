#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every test
set -u
cd "$(dirname "$0")/.."

# TB_OUT and TB_RTL point the bench at another build folder and another copy of the RTL
out=${TB_OUT:-build/tb}
rtl=${TB_RTL:-rtl}
mkdir -p "$out"
# one entry per run, as the sign-off configuration lists them
runs=("+test=basic" "+test=errors" "+test=late" "+test=multiseg" "+test=reuse" "+test=rate"
      "+test=matrix" "+test=mbist" "+test=resets" "+test=workload" "+test=stress +seed=2"
      "+test=stress +seed=4" "+test=waiting_decode,held_deadline,miss_abandon,coef_wait_abandon +seed=3"
      "+test=resetports,apbreset,tapidle")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# design files, packages first
{
  echo "$rtl/ecr_pkg.sv"
  ls "$rtl"/*_pkg.sv | grep -v "/ecr_pkg.sv$"
  ls "$rtl"/*.sv | grep -v '_pkg.sv$'
  ls sim/macros/*.sv sim/cells/*.sv
} > "$out/rtl.f"

# TB_NO_BUILD=1 reruns the last build
start=$(date +%s)
if [ "${TB_NO_BUILD:-0}" != 1 ] && ! verilator --binary --timing -j 2 -Wno-fatal --top-module ecr_top_tb -Mdir "$out/obj" \
    -f "$out/rtl.f" -f tb/bench.f > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 1
fi
echo "build: $(( $(date +%s) - start )) s"

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  run_start=$(date +%s.%N)
  "$out/obj/Vecr_top_tb" $run +period_ns=0.714 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # the simulator's own report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  grep '^FIGURE' "$log"
  printf '%-22s %6.2f s  %s\n' "$name" "$seconds" "$last"
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    grep -m 5 '^ERROR' "$log"
    failed=1
  fi
done
echo "all runs: $(echo "$(date +%s.%N) - $total_start" | bc) s"
exit $failed
