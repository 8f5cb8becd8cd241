#!/usr/bin/env bash
# Equivalence of a level's last netlist with its RTL
#
# equiv.sh LEVEL NETLIST STAGES_DIR WORK_DIR RTL_FILES...
# The checker refuses links and inputs in its working folder, so the inputs are copied one
# folder below a real working folder. Scan is held off and the scan outputs are left out.
# Hardened partitions (EQUIV_BLACKBOXES) are compared at their pins.
set -euo pipefail

level=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
shift 4

rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
for box in ${EQUIV_BLACKBOXES:-}; do
  libs+=(--blackbox "$box")
done

gatesyn ref --top "$level" "${libs[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/ref.found" "$@"

# the scan outputs leave the copy of the netlist too
python3 - "$work/in/net.v" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", "wire \\1scan_out;", text)
head_end = text.index(");")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:head_end])
text = head + text[head_end:]
open(path, "w").write(text)
PYTHON

liberty=$(printf "'%s', " $EQUIV_LIBS)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$EQUIV_CLOCKS]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIV_BUDGET:-1800}
YAML

cd "$work"
eqcheck --config job.yaml
