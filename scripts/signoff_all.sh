#!/usr/bin/env bash
# make signoff: both levels from their sources to their hand-off views, the sign-off command on each,
# then the project's own checks on the final netlists and layouts.
#
# Every step runs once the files it reads were made, whatever failed before it, and the run ends with
# each level's verdict and a list of what failed or could not run, with figures where a step gives
# them. It exits 0 only when both levels say SIGNOFF PASS and every step passed.
#
# Order: the engine's views; then the engine's sign-off beside the top's layout, which reads only the
# engine's views; then the top's sign-off, whose power, ir and levels checks read the engine's whole
# run under build/signoff/ecr_engine; then the own checks.
#
# A route that leaves nets open is kept as it stands and taken on to GDS, views and sign-off
# (ROUTE_KEEP_OPEN=1), so that every check after it is judged and reports its figure. Such a route is
# itself listed as a failure, with the router's count of violations.
#
# Environment: MAKE; SIGNOFF_JOBS_ENGINE and SIGNOFF_JOBS_TOP, the sign-off command's cores a level.
set -u
cd "$(dirname "$0")/.."

make_cmd=${MAKE:-make}
jobs_engine=${SIGNOFF_JOBS_ENGINE:-3}
jobs_top=${SIGNOFF_JOBS_TOP:-2}
logs=build/signoff_logs
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc

failed=()
fail() { failed+=("$1"); echo "make signoff: FAIL $1"; }
step() { echo; echo "=== make signoff: $* ($(date +%H:%M:%S))"; }

results() { echo "build/flow/$1/orfs/results/asap7/$1/base"; }

# the last verdict line of a sign-off log, or nothing
verdict() { grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$1" 2>/dev/null | tail -1; }

# A route kept with nets open is a failure of its own, with the router's count of violations.
route_kept_open() {
  local level=$1 report count
  if [ -f "$(results "$level")/5_2_route_open.odb" ]; then
    report=build/flow/$level/orfs/reports/asap7/$level/base/5_route_drc.rpt
    if [ -f "$report" ]; then
      count=$(grep -cE '^\s*violation type' "$report")
      fail "route:$level ($count router violations left in 5_route_drc.rpt and nets left open; the route was kept as it stands, and the routing check of its sign-off counts the open nets)"
    else
      fail "route:$level (nets left open; the router's violation report is missing)"
    fi
  fi
}

declare -A verdicts=([ecr_engine]="not run" [ecr_top]="not run")

run_signoff() {
  local level=$1 jobs=$2 log=$logs/$1.log
  signoff run signoff/$level.toml -j "$jobs" > "$log" 2>&1
  echo $? > "$logs/$level.rc"
}

read_signoff() {
  local level=$1 log=$logs/$1.log rc line
  rc=$(cat "$logs/$level.rc" 2>/dev/null || echo none)
  line=$(verdict "$log")
  verdicts[$level]=${line:-"no verdict (exit $rc, see $log)"}
  echo "$level: ${verdicts[$level]} (log $log)"
  grep -E '^(OPEN|FAIL) ' "$log" | sed "s/^/  $level: /" || true
  # The verdict line is 'SIGNOFF <verdict> <name>', then ' (not signed off)' for any verdict but
  # PASS, then ': ' and the counts; the level passed only where it starts 'SIGNOFF PASS '.
  if [[ "$line" != "SIGNOFF PASS "* ]]; then
    fail "sign-off:$level (${verdicts[$level]})"
  fi
}

# ---------------------------------------------------------------------------------------------
step "ecr_engine: views"
engine_views=0
if $make_cmd views LEVEL=ecr_engine ROUTE_KEEP_OPEN=1; then
  engine_views=1
else
  fail "views:ecr_engine"
fi
route_kept_open ecr_engine

top_views=0
if [ $engine_views = 1 ]; then
  step "ecr_engine: sign-off (-j $jobs_engine, log $logs/ecr_engine.log), beside the top's layout"
  run_signoff ecr_engine "$jobs_engine" &
  engine_pid=$!

  step "ecr_top: views"
  if $make_cmd views LEVEL=ecr_top ROUTE_KEEP_OPEN=1; then
    top_views=1
  else
    fail "views:ecr_top"
  fi
  route_kept_open ecr_top

  step "ecr_engine: waiting for its sign-off"
  wait "$engine_pid"
  read_signoff ecr_engine
else
  fail "sign-off:ecr_engine (not run: no engine views)"
  fail "views:ecr_top (not run: the top takes the engine's views)"
fi

if [ $top_views = 1 ]; then
  step "ecr_top: sign-off (-j $jobs_top, log $logs/ecr_top.log)"
  run_signoff ecr_top "$jobs_top"
  read_signoff ecr_top
else
  fail "sign-off:ecr_top (not run: no top views)"
fi

# ---------------------------------------------------------------------------------------------
# Own checks; each fails by itself where a file it reads is missing.
final_engine=$(results ecr_engine)/6_final.v
final_top=$(results ecr_top)/6_final.v

step "own checks"
$make_cmd check-targets LEVEL=ecr_engine || fail "check-targets:ecr_engine"
$make_cmd check-targets LEVEL=ecr_top || fail "check-targets:ecr_top"
$make_cmd flat-timing || fail "flat-timing"
bash tests/scan/run.sh "$final_engine" build/flow/ecr_engine/chains.txt || fail "scan:ecr_engine"
bash tests/scan/run.sh "$final_top" "$final_engine" build/flow/ecr_top/chains.txt || fail "scan:ecr_top"
bash tests/xcheck/run.sh --top-netlist "$final_top" --engine-netlist "$final_engine" || fail "xcheck"
bash tests/gate_mbist/run.sh --top-netlist "$final_top" --engine-netlist "$final_engine" || fail "gate-mbist"

# ---------------------------------------------------------------------------------------------
step "summary"
for level in ecr_engine ecr_top; do
  echo "$level: ${verdicts[$level]}"
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "not signed off; failed or not run:"
  printf '  %s\n' "${failed[@]}"
  exit 1
fi
echo "both levels SIGNOFF PASS and every own check passed"
