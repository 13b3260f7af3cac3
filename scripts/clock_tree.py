#!/usr/bin/env python3
# Clock skew and insertion check

import argparse
import csv
import fnmatch
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True, help="folder with one timing figures folder per corner")
parser.add_argument("--corners", nargs="+", required=True)
args = parser.parse_args()

# clock, skew limit, insertion limit, in ns
limits = [("core_clk", 0.7, 3.5), ("rx_lclk*", 0.5, 3.0)]
failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


for corner in args.corners:
    folder = pathlib.Path(args.figures) / corner
    print(f"clock tree: {corner} from {folder}", flush=True)
    sinks_file = folder / "clock_sinks.tsv"
    source_file = folder / "parasitics.txt"
    if not sinks_file.exists() or not source_file.exists():
        report(f"{corner} figures", False, f"no clock figures in {folder}")
        continue
    source = source_file.read_text().strip()
    report(f"{corner} parasitics", not source.startswith("estimated"), source)

    # A falling-edge register sees the clock's falling edge as the rise at its pin, half a period after the rising edge.
    latencies = {}
    with open(sinks_file) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            edge = float(row["period_ns"]) / 2 if row["inverted"] == "1" else 0.0
            latencies.setdefault(row["clock"], []).append((float(row["rise_ns"]) - edge, row["pin"]))

    for clock, skew_limit, insertion_limit in limits:
        clocks = sorted(name for name in latencies if fnmatch.fnmatch(name, clock))
        report(f"{corner} {clock} present", bool(clocks), f"{len(clocks)} clocks")
        for name in clocks:
            values = latencies[name]
            earliest = min(values)
            latest = max(values)
            skew = latest[0] - earliest[0]
            report(f"{corner} {name} skew", skew <= skew_limit,
                   f"{skew:.3f} ns over {len(values)} clock pins ({earliest[1]} {earliest[0]:.3f} ns to "
                   f"{latest[1]} {latest[0]:.3f} ns), limit {skew_limit} ns")
            report(f"{corner} {name} insertion", latest[0] <= insertion_limit,
                   f"{latest[0]:.3f} ns at {latest[1]}, limit {insertion_limit} ns")

print(f"clock tree {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
