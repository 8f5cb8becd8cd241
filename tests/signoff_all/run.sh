#!/usr/bin/env bash
# Test of make signoff's script (scripts/signoff_all.sh): it runs a copy of the script in a scratch
# tree, with stand-ins for make, the own checks and the sign-off command, and checks its exit status
# and its list of failures for three cases:
#   pass_pass  both levels print a passing verdict line: exit 0, nothing listed, the closing line
#   pass_open  the engine passes, the top is open: exit 1, only sign-off:ecr_top listed
#   none_pass  the engine's sign-off prints no verdict (a crash): exit 1, sign-off:ecr_engine listed
# The stand-in sign-off command prints one group line and a verdict line in the command's format,
# 'SIGNOFF <verdict> <name>', ' (not signed off)' for any verdict but PASS, then ': ' and the counts.
# Usage: bash tests/signoff_all/run.sh [script]   (default scripts/signoff_all.sh)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
script=${1:-$root/scripts/signoff_all.sh}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

mkdir -p "$scratch/bin"
cat > "$scratch/bin/make" <<'STANDIN'
#!/usr/bin/env bash
echo "make stand-in: $*"
STANDIN
cat > "$scratch/bin/signoff" <<'STANDIN'
#!/usr/bin/env bash
# signoff run signoff/LEVEL.toml -j N
level=$(basename "$2" .toml)
verdict_var=VERDICT_$level
verdict=${!verdict_var}
case $verdict in
  PASS) echo "PASS  lock         2 of 2 items passed, 0 s"
        echo "PASS  design       14 of 14 items passed, 1 s"
        echo "SIGNOFF PASS $level: 2 passed; not applicable: levels"; exit 0 ;;
  OPEN) echo "PASS  lock         2 of 2 items passed, 0 s"
        echo "OPEN  timing       95 of 96 items passed, 1 s"
        echo "SIGNOFF OPEN $level (not signed off): 1 passed; open: timing; not applicable: levels"; exit 1 ;;
  NONE) echo "PASS  lock         2 of 2 items passed, 0 s"; exit 137 ;;
esac
STANDIN
chmod +x "$scratch/bin/make" "$scratch/bin/signoff"

failures=0
run_case() {
  local name=$1 engine=$2 top=$3 want_rc=$4 want_listed=$5 tree=$scratch/$1 rc listed
  mkdir -p "$tree/scripts" "$tree/signoff"
  cp "$script" "$tree/scripts/signoff_all.sh"
  for check in scan xcheck gate_mbist; do
    mkdir -p "$tree/tests/$check"
    echo 'exit 0' > "$tree/tests/$check/run.sh"
  done
  PATH=$scratch/bin:$PATH MAKE=$scratch/bin/make VERDICT_ecr_engine=$engine VERDICT_ecr_top=$top \
    bash "$tree/scripts/signoff_all.sh" > "$tree/out.txt" 2>&1
  rc=$?
  listed=$(sed -n '/^not signed off; failed or not run:/,$p' "$tree/out.txt" | sed -n 's/^  \([^ ]*\).*/\1/p' | tr '\n' ' ')
  listed=${listed% }
  if [ "$rc" != "$want_rc" ] || [ "$listed" != "$want_listed" ]; then
    echo "FAIL $name: exit $rc, listed '$listed'; wanted exit $want_rc, listed '$want_listed'"
    sed 's/^/    /' "$tree/out.txt" | tail -12
    failures=$((failures + 1))
    return
  fi
  if [ "$want_rc" = 0 ] && ! grep -qx 'both levels SIGNOFF PASS and every own check passed' "$tree/out.txt"; then
    echo "FAIL $name: exit 0 without the closing line"
    failures=$((failures + 1))
    return
  fi
  echo "PASS $name: exit $rc, listed '${listed}'"
}

run_case pass_pass PASS PASS 0 ""
run_case pass_open PASS OPEN 1 "sign-off:ecr_top"
run_case none_pass NONE PASS 1 "sign-off:ecr_engine"

if [ $failures -gt 0 ]; then
  echo "signoff_all test: $failures of 3 cases failed"
  exit 1
fi
echo "signoff_all test: 3 of 3 cases passed"
