#!/usr/bin/env bash
# Scan chain trace and shift simulation of a stitched netlist
#
#   tests/scan/run.sh [--simulator event|verilator] [--engine-chains FILE | --flat] [--out DIR] NETLIST... CHAINS
#   (top: top and engine netlists)
set -u
cd "$(dirname "$0")/../.."
root=$PWD

usage="usage: $0 [--simulator event|verilator] [--engine-chains FILE | --flat] [--out DIR] NETLIST... CHAINS"
simulator=
engine_chains=
flat=0
out=
while [ $# -gt 0 ]; do
  case "$1" in
    --simulator)
      simulator=${2:-}
      case "$simulator" in
        event|verilator) ;;
        *) echo "$usage"; exit 2 ;;
      esac
      shift 2
      ;;
    --engine-chains)
      [ -n "${2:-}" ] || { echo "$usage"; exit 2; }
      engine_chains=$(realpath "$2")
      shift 2
      ;;
    --flat)
      flat=1
      shift
      ;;
    --out)
      [ -n "${2:-}" ] || { echo "$usage"; exit 2; }
      out=$(realpath -m "$2")
      shift 2
      ;;
    -*)
      echo "$usage"
      exit 2
      ;;
    *)
      break
      ;;
  esac
done

if [ $# -ge 2 ]; then
  chains=$(realpath "${@: -1}")
  netlists=()
  for file in "${@:1:$#-1}"; do
    netlists+=("$(realpath "$file")")
  done
elif [ $# -eq 0 ]; then
  chains=$(find -L build/flow* -name 'chains*.txt' -printf '%T@ %p\n' 2>/dev/null | sort -rn | head -n 1 | cut -d' ' -f2)
  if [ -z "$chains" ]; then
    echo "no chain list under build/flow*"
    echo "0 passed, 1 failed"
    exit 1
  fi
  chains=$(realpath "$chains")
  mapfile -t netlists < <(ls -t "$(dirname "$chains")"/*.v 2>/dev/null | head -n 1)
  if [ ${#netlists[@]} -eq 0 ]; then
    echo "no netlist beside $chains"
    echo "0 passed, 1 failed"
    exit 1
  fi
  if grep -qs '^module ecr_top\b' "${netlists[@]}"; then
    engine=$(find -L build/flow* -path '*ecr_engine*' -name '6_final.v' 2>/dev/null | head -n 1)
    [ -n "$engine" ] && netlists+=("$(realpath "$engine")")
  fi
else
  echo "$usage"
  exit 2
fi

echo "chain list: $chains"
for file in "${netlists[@]}"; do
  echo "netlist: $file"
done

passed=0
failed=0
record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1"
  fi
}

for file in "$chains" "${netlists[@]}"; do
  if [ ! -s "$file" ]; then
    echo "missing or empty: $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# level and the chains it must have
if grep -qs '^module ecr_top\b' "${netlists[@]}"; then
  top=ecr_top
  ports=40
  define=(-DSCAN_TOP)
else
  top=ecr_engine
  ports=8
  define=()
fi
out=${out:-$root/build/teststruct/scan/$top}
mkdir -p "$out"
rm -f "$out/trace.log" "$out/shift.log"

for port in $(seq 0 $((ports - 1))); do
  if ! awk -v port="scan_out[$port]" '!/^#/ && $3 == port { found = 1 } END { exit !found }' "$chains"; then
    record "chain on scan_out[$port] listed" 1
  fi
done

# structure
python3 tests/scan/scan_chains.py trace --top "$top" --chains "$chains" "${netlists[@]}" > "$out/trace.log" 2>&1
trace_status=$?
grep -E '^TRACE FAIL|same parity' "$out/trace.log"
if grep -q 'scan flops on no listed chain' "$out/trace.log"; then
  record "every scan flop on a listed chain" 1
fi
if [ $trace_status -ne 0 ] && ! grep -q '^TRACE' "$out/trace.log"; then
  tail -n 5 "$out/trace.log"
fi

# engine scan models
# The flat top takes hours to shift, so each engine instance is replaced by a model of its scan path.
# The engine's own chains are shifted on its routed netlist at the engine level.
shift_netlists=("${netlists[@]}")
if [ "$top" = ecr_top ] && [ $flat -eq 0 ]; then
  engine_netlist=
  for file in "${netlists[@]}"; do
    grep -qs '^module ecr_engine\b' "$file" && engine_netlist=$file
  done
  if [ -z "$engine_netlist" ]; then
    record "engine netlist given" 1
    echo "$passed passed, $failed failed"
    exit 1
  fi
  if [ -z "$engine_chains" ]; then
    folder=$(dirname "$engine_netlist")
    if [ -s "$folder/ecr_engine_chains.txt" ]; then
      engine_chains=$folder/ecr_engine_chains.txt
    fi
    for _ in 1 2 3 4 5 6; do
      [ -n "$engine_chains" ] && break
      if [ -s "$folder/chains.txt" ] && grep -qm1 '^engine_chain' "$folder/chains.txt"; then
        engine_chains=$folder/chains.txt
      fi
      folder=$(dirname "$folder")
    done
  fi
  if [ -z "$engine_chains" ]; then
    echo "no engine chain list near $engine_netlist: give --engine-chains FILE, or --flat for the flat netlist"
    record "engine chain list found" 1
    echo "$passed passed, $failed failed"
    exit 1
  fi
  echo "engine chain list: $engine_chains"
  python3 tests/scan/engine_model.py --chains "$engine_chains" --out "$out/ecr_engine_model.v" "$engine_netlist" \
    || { record "engine scan model generated" 1; echo "$passed passed, $failed failed"; exit 1; }
  shift_netlists=()
  for file in "${netlists[@]}"; do
    [ "$file" != "$engine_netlist" ] && shift_netlists+=("$file")
  done
  shift_netlists+=("$out/ecr_engine_model.v")
fi

# Shift simulation. The event-driven simulator runs four-state from X, so an unknown on a chain shows.
# Verilator runs two-state from random values.
if [ -z "$simulator" ]; then
  simulator=event
fi
echo "simulator: $simulator"
started=$(date +%s)
python3 tests/scan/scan_chains.py bench --chains "$chains" --ports $ports --out "$out/chains.svh" || exit 1
if [ "$simulator" = verilator ]; then
  cells=$out/kit_vl
  python3 tests/scan/kit_models.py --verilator "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$cells" || exit 1
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN "${define[@]}" \
    --top-module tb_scan -Mdir "$out/obj" +incdir+"$out" tests/scan/tb_scan.sv "${shift_netlists[@]}" \
    -f "$cells/cells.f" "$root"/sim/macros/*.sv > "$out/build.log" 2>&1
  shift_status=$?
  echo "build: $(( $(date +%s) - started )) s"
  started=$(date +%s)
  if [ $shift_status -eq 0 ]; then
    "$out/obj/Vtb_scan" +verilator+rand+reset+2 +verilator+seed+1 > "$out/shift.log" 2>&1
    shift_status=$?
  fi
else
  cells=$out/kit
  python3 tests/scan/kit_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$cells" || exit 1
  tools/simulate.sh --no-specify --timescale 1ns/1ps "${define[@]}" +incdir+"$out" tests/scan/tb_scan.sv \
    "${shift_netlists[@]}" -f "$cells/cells.f" "$root"/sim/macros/*.sv --top tb_scan --seed 1 > "$out/shift.log" 2>&1
  shift_status=$?
fi
echo "shift simulation: $(( $(date +%s) - started )) s"
grep -E '^SHIFT FAIL' "$out/shift.log"
if [ $shift_status -ne 0 ] && ! grep -q '^SHIFT' "$out/shift.log"; then
  grep -m 5 -E '^ERROR|: error|%Error' "$out/shift.log" "$out/build.log" 2>/dev/null
fi

# a chain passes when its trace and its shift pass
while read -r name scan_in scan_out length inversions _; do
  [[ -z $name || $name == \#* ]] && continue
  grep -q "^TRACE PASS $name " "$out/trace.log"
  trace_ok=$?
  grep -q "^SHIFT PASS $name " "$out/shift.log"
  shift_ok=$?
  polarity=$([ $((inversions % 2)) -eq 1 ] && echo inverted || echo true)
  record "$name $scan_in -> $scan_out, $length flops, $polarity" $((trace_ok | shift_ok))
done < "$chains"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
