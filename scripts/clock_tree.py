#!/usr/bin/env python3
# Clock skew and insertion check

import argparse
import csv
import fnmatch
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True, help="folder with a timing figures folder for each mode and corner")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--table", help="reStructuredText table of the figures to write")
args = parser.parse_args()

# clock, number of such clocks, skew limit and insertion limit in ns, by mode
limits = {
    "func": [("core_clk", 1, 0.7, 3.5), ("rx_lclk*", 4, 0.5, 3.0)],
    "shift": [("core_clk", 1, 0.7, 3.5)],
}
failures = []
rows = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


for mode in args.modes:
    if mode not in limits:
        report(f"{mode} limits", False, f"no clock limits for mode {mode}")
        continue
    for corner in args.corners:
        folder = pathlib.Path(args.figures) / mode / corner
        label = f"{mode} {corner}"
        print(f"clock tree: {label} from {folder}", flush=True)
        sinks_file = folder / "clock_sinks.tsv"
        source_file = folder / "parasitics.txt"
        if not sinks_file.exists() or not source_file.exists():
            report(f"{label} figures", False, f"no clock figures in {folder}")
            continue
        source = source_file.read_text().strip()
        report(f"{label} parasitics", not source.startswith("estimated"), source)

        # A falling-edge register sees the clock's falling edge as the rise at its pin, half a period after the rising edge.
        latencies = {}
        unclocked = []
        with open(sinks_file) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["clock"] == "none":
                    unclocked.append(row["pin"])
                    continue
                edge = float(row["period_ns"]) / 2 if row["inverted"] == "1" else 0.0
                latencies.setdefault(row["clock"], []).append((float(row["rise_ns"]) - edge, row["pin"]))
        report(f"{label} unclocked", not unclocked,
               f"{len(unclocked)} clock pins reach no clock" + (f", first {unclocked[0]}" if unclocked else ""))

        judged = set()
        for pattern, count, skew_limit, insertion_limit in limits[mode]:
            clocks = sorted(name for name in latencies if fnmatch.fnmatch(name, pattern))
            judged.update(clocks)
            report(f"{label} {pattern} present", len(clocks) == count, f"{len(clocks)} clocks, {count} expected")
            for name in clocks:
                values = latencies[name]
                earliest = min(values)
                latest = max(values)
                skew = latest[0] - earliest[0]
                skew_ok = skew <= skew_limit
                insertion_ok = latest[0] <= insertion_limit
                report(f"{label} {name} skew", skew_ok,
                       f"{skew:.3f} ns over {len(values)} clock pins ({earliest[1]} {earliest[0]:.3f} ns to "
                       f"{latest[1]} {latest[0]:.3f} ns), limit {skew_limit} ns")
                report(f"{label} {name} insertion", insertion_ok,
                       f"{latest[0]:.3f} ns at {latest[1]}, limit {insertion_limit} ns")
                rows.append((name, mode, corner, str(len(values)), f"{skew:.3f}", f"{skew_limit:.1f}",
                             f"{latest[0]:.3f}", f"{insertion_limit:.1f}",
                             "pass" if skew_ok and insertion_ok else "FAIL"))
        for name in sorted(set(latencies) - judged):
            report(f"{label} {name} limits", False, f"clock {name} has no limit in mode {mode}")

# summary table for the documents
header = ("Clock", "Mode", "Corner", "Pins", "Skew (ns)", "Limit", "Insertion (ns)", "Limit", "Result")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
print("\n".join(lines), flush=True)
if args.table:
    pathlib.Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.table).write_text("\n".join(lines) + "\n")

print(f"clock tree {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
