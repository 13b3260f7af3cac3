#!/bin/bash
# Equivalence of a netlist against the RTL
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
hints=${3:-}
cell_lib=${SYNTH_CELL_LIB:?}
top=${DESIGN_TOP:?}

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs one below.
rm -rf "$work"
mkdir -p "$work/in"

# Scan outputs are compared in neither design, since the chains exist in the layout alone: the copy keeps them as inner wires.
python3 - "$netlist" "$work/in/net.v" <<'STRIP'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\(\s*scan_out,\s*", "(", header)
body = re.sub(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
if "scan_out" in header or body == text[header_end:]:
    sys.exit("equivalence: could not take scan_out off the netlist copy")
open(sys.argv[2], "w").write(header + body)
STRIP

echo "equivalence: writing the RTL reference"
lib_args=(--lib "$cell_lib")
lib_list="'$cell_lib'"
for lib in ${SYNTH_MACRO_LIBS:-}; do
    lib_args+=(--lib "$(realpath "$lib")")
    lib_list+=", '$(realpath "$lib")'"
done
gatesyn ref --top "$top" "${lib_args[@]}" ${SYNTH_PARAMETERS:+$(printf -- '-G %s ' $SYNTH_PARAMETERS)} \
    --all-boxes --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" -f "$RTL_LIST" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

hint_line=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
    cp -r "$hints" "$work/in/stages"
    hint_line="hints: ['in/stages']"
fi

# Hold both resets for four ticks at the start, so that the proof begins from the reset state that the design needs.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
reset: {core_rst_n: 0, rx_rst_n: 0}
reset_cycles: 4
coarse_cells: true
clock: ['core_clk', 'rx_lclk0', 'rx_lclk1', 'rx_lclk2', 'rx_lclk3']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: ${EQUIV_WALL_S:-1800}
threads: ${TOOL_THREADS:-4}
report_json: 'report.json'
log_file: 'equiv.log'
$hint_line
JOB

echo "equivalence: proving $(basename "$netlist") against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAILED (exit $status)"
    exit 1
fi
echo "equivalence: PASSED"
