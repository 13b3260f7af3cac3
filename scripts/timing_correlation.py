#!/usr/bin/env python3
# Timing correlation summary

import argparse
import pathlib
import statistics
import sys

COLUMNS = ["mode", "check", "corner", "endpoint", "flow_ns", "signoff_ns", "difference_ns"]

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="files written by scripts/timing_correlation.tcl")
parser.add_argument("--top", type=int, default=10, help="rows shown for each mode and check")
parser.add_argument("--limit", type=float, help="largest difference allowed, in ns")
args = parser.parse_args()

# read every table, refusing anything that does not parse
groups = {}
for table in args.tables:
    path = pathlib.Path(table)
    if not path.is_file():
        sys.exit(f"FAIL {table}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"FAIL {table}: no header line")
    if len(lines) == 1:
        sys.exit(f"FAIL {table}: no endpoints")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            mode, check, corner, endpoint = fields[:4]
            flow, signoff, difference = (float(value) for value in fields[4:])
        except ValueError:
            sys.exit(f"FAIL {table}:{number}: cannot read '{line}'")
        groups.setdefault((mode, check, corner), []).append((endpoint, flow, signoff, difference))
print(f"timing correlation: {len(groups)} groups read from {len(args.tables)} tables")

# print the worst endpoints and the statistics of each group
failed = 0
for (mode, check, corner), rows in groups.items():
    rows.sort(key=lambda row: row[2])
    differences = [row[3] for row in rows]
    largest = max(rows, key=lambda row: abs(row[3]))
    print(f"\n{mode}, {check} at the {corner} corner, {min(args.top, len(rows))} worst of {len(rows)} endpoints\n")
    print("| endpoint | flow (ns) | sign-off (ns) | difference (ns) |")
    print("|---|---:|---:|---:|")
    for endpoint, flow, signoff, difference in rows[:args.top]:
        print(f"| {endpoint} | {flow:.3f} | {signoff:.3f} | {difference:+.3f} |")
    print(f"\nmean difference {statistics.mean(differences):+.4f} ns, mean absolute {statistics.mean(map(abs, differences)):.4f} ns, "
          f"largest {abs(largest[3]):.4f} ns at {largest[0]}")
    if args.limit is not None:
        beyond = [row for row in rows if abs(row[3]) > args.limit]
        for endpoint, flow, signoff, difference in beyond:
            print(f"FAIL {mode} {check} {endpoint}: flow {flow:.4f} ns, sign-off {signoff:.4f} ns, {difference:+.4f} ns")
        print(f"{len(rows) - len(beyond)} of {len(rows)} within {args.limit} ns")
        failed += len(beyond)

if failed:
    sys.exit(1)
