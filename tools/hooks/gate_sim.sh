#!/bin/bash
# Gate-level simulation of a netlist
set -euo pipefail

threads=4
if [ "${1:-}" = "--threads" ]; then
    threads=$2
    shift 2
fi
top=$1
shift
cells=${PDK_ROOT:?}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The kit's cell models run without their specify blocks, in zero delay, from an unknown start.
exec poppy sim --top "$top" --timescale 1ns/1ps --threads "$threads" -nospecify \
    -DFUNCTIONAL -DUNIT_DELAY= \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" "$@"
