#!/bin/bash
# Registers changed by an RTL patch
set -euo pipefail

netlist=$1
rtl_list=$2
work=$(realpath -m "$3")
list=$(realpath -m "$4")
cell_lib=${SYNTH_CELL_LIB:?}
top=${DESIGN_TOP:?}

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs one below.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"

echo "registers: writing the reference of the patched RTL"
lib_args=(--lib "$cell_lib")
lib_list="'$cell_lib'"
for lib in ${SYNTH_MACRO_LIBS:-}; do
    lib_args+=(--lib "$(realpath "$lib")")
    lib_list+=", '$(realpath "$lib")'"
done
gatesyn ref --top "$top" "${lib_args[@]}" ${SYNTH_PARAMETERS:+$(printf -- '-G %s ' $SYNTH_PARAMETERS)} \
    --all-boxes --findings "$work/in/findings.txt" -o "$work/in/ref.v" -f "$rtl_list" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Pair registers by name and compare each one's next state: the points that differ are the changed registers,
# and the reference's registers without a partner are the new ones.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
coarse_cells: true
clock: ['core_clk', 'rx_lclk0', 'rx_lclk1', 'rx_lclk2', 'rx_lclk3']
control_rule: off
constants: {scan_en: 0}
max_reported_differences: 1000
budget_wall_s: ${EQUIV_WALL_S:-1800}
threads: ${TOOL_THREADS:-4}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "registers: comparing $(basename "$netlist") with the patched RTL register by register"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v "search is at work" run.log | tail -8
if [ "$status" -ne 1 ] || [ ! -f report.json ]; then
    echo "registers: FAILED, the check gave no list of differences (exit $status)"
    exit 1
fi

# Exit 1 with a diagnosis: take its failing points and unpartnered registers, by their RTL names.
python3 - report.json in/ref.v "$list" <<'LIST'
import json
import re
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing", [])
unmatched = diagnosis.get("unmatched", [])
if not failing and not unmatched:
    sys.exit("registers: the check names no failing point and no new register")

# reference register cell to its Q net and width
outputs = {}
text = open(sys.argv[2]).read()
for match in re.finditer(r"\\\$\w*dff\w*\s*#\((.*?)\)\s*(\S+)\s*\((.*?)\);", text, re.S):
    width = re.search(r"\.WIDTH\(32'd(\d+)\)", match.group(1))
    output = re.search(r"\.Q\(\s*(\\\S+|[\w$]+)\s*\)", match.group(3))
    if width and output:
        outputs[match.group(2)] = (output.group(1).lstrip("\\"), int(width.group(1)))

# A register's next state is NAME:data; a macro input or an output port is taken as the check names it.
lines = []
open_points = []
for point in failing:
    name, colon, pin = point["candidate"].rpartition(":")
    if colon and pin == "data":
        lines.append(f"changed {name}")
    elif colon:
        lines.append(f"pin {name} {pin}")
    else:
        lines.append(f"point {point['candidate']}")
for register in unmatched:
    if register.get("design") != "golden":
        open_points.append(f"{register.get('design')} {register.get('register')}")
        continue
    cell, _, bit = register["register"].rstrip("]").partition("[")
    if cell not in outputs:
        sys.exit(f"registers: no output net for reference register {register['register']}")
    net, width = outputs[cell]
    lines.append(f"new {net}[{bit}]" if width > 1 else f"new {net}")
if open_points:
    sys.exit("registers: registers without partner in the netlist: " + ", ".join(open_points))
undecided = diagnosis.get("undecided", 0)
lines.append(f"undecided {undecided}")
with open(sys.argv[3], "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"registers: {len(failing)} points differ and {len(unmatched)} registers are new, {undecided} points left undecided")
LIST
