#!/usr/bin/env python3
# Outline and utilization check

import argparse
import collections
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--start", required=True, help="floorplan DEF, for the starting utilization")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
parser.add_argument("--frozen", default="", help="die width and height fixed at RTL freeze, as WIDTHxHEIGHT in um")
parser.add_argument("--floorplan", default="flow/floorplan.toml", help="outline targets")
parser.add_argument("--pending", help="pending list: a row KEY/ITEM with its reason keeps a failing item open")
args = parser.parse_args()

targets = tomllib.loads(pathlib.Path(args.floorplan).read_text())["outline"]
target_utilization = 100 * targets["utilization"]
target_aspect = targets["aspect"]
row_height = targets["row_height"]

failures = []


# Items listed as open in the pending list, by name with spaces as underscores, with their reasons
pending = {}
if args.pending:
    for line in pathlib.Path(args.pending).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("outline/"):
            pending[words[0][len("outline/"):]] = words[1].strip() if len(words) > 1 else ""
seen = set()


def report(name, ok, detail):
    key = name.replace(" ", "_")
    if key in pending:
        seen.add(key)
        if ok:
            print(f"FAIL {name}: {detail}; nothing fails under its pending row, which must go", flush=True)
            failures.append(name)
        else:
            print(f"OPEN {name}: {detail} [pending: {pending[key]}]", flush=True)
        return
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


# cell sizes
sizes = {}
for lef in args.lef:
    current = None
    for line in pathlib.Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            current = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and current and current not in sizes:
            sizes[current] = float(words[1]) * float(words[3])


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units,
                     (int(x) + int(across) * int(step_x)) / units, (int(y) + max(int(up) - 1, 0) * int(step_y)) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M) if section else []
    return die, rows, [master for _, master in components], [master for name, master in components
                                                             if re.fullmatch(r"spare_\d+_[a-z0-9]+_\d+", name)]


def core_of(rows, row_height):
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + row_height)


print(f"outline: final layout {args.def_file}, floorplan {args.start}", flush=True)
die, rows, masters, spares = read_def(args.def_file)
start_die, start_rows, start_masters, _ = read_def(args.start)
if not rows or not start_rows:
    report("rows", False, "a DEF has no rows")
    print("outline FAIL")
    sys.exit(1)

# outline fixed at RTL freeze
width, height = die[2] - die[0], die[3] - die[1]
start_width, start_height = start_die[2] - start_die[0], start_die[3] - start_die[1]
report("outline kept", (width, height) == (start_width, start_height),
       f"die {width:.2f} x {height:.2f} um, floorplan {start_width:.2f} x {start_height:.2f} um")
if args.frozen:
    frozen = [float(value) for value in args.frozen.lower().split("x")]
    report("frozen outline", abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005,
           f"die {width:.2f} x {height:.2f} um against {frozen[0]:.2f} x {frozen[1]:.2f} um fixed at RTL freeze")
else:
    report("frozen outline", False, "no outline fixed at RTL freeze is given")

# core shape
core = core_of(rows, row_height)
core_width, core_height = core[2] - core[0], core[3] - core[1]
aspect = core_width / core_height
report("aspect", abs(aspect - target_aspect) <= 0.02 and core_width > core_height,
       f"core {core_width:.1f} x {core_height:.1f} um, {aspect:.3f}:1 against {target_aspect}:1 wide east-west")

# Count cells and macros over the core at the floorplan, and the spare groups that placement adds. Taps come later and are left out.
unknown = sorted({master for master in start_masters + spares if master not in sizes})
start_core = core_of(start_rows, row_height)
start_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1])
used = sum(sizes.get(master, 0.0) for master in start_masters if "tapvpwrvgnd" not in master)
spare_area = sum(sizes.get(master, 0.0) for master in spares)
utilization = 100 * (used + spare_area) / start_area
report("cell views", not unknown, f"{len(start_masters)} components and {len(spares)} spares with sizes" if not unknown
       else f"{len(unknown)} masters without a LEF size, first {unknown[0]}")
print(f"info: {len(spares)} spare cells of {args.def_file}, {spare_area:.1f} um2, "
      f"{100 * spare_area / start_area:.2f} points of utilization", flush=True)
for master, count in sorted(collections.Counter(spares).items()):
    print(f"info:   {count} {master}", flush=True)
report("utilization", target_utilization - 0.5 <= utilization <= target_utilization,
       f"{utilization:.2f}% of the core at the floorplan, cells, macros and spares, against at most "
       f"{target_utilization:.0f}%")
final_used = sum(sizes.get(master, 0.0) for master in masters)
print(f"info: {100 * final_used / (core_width * core_height):.1f}% of the core is used in the final layout, "
      f"every component included", flush=True)

# A pending row must name an item that this run reports.
for name in sorted(set(pending) - seen):
    print(f"FAIL {name}: the pending list names an item that this check does not report", flush=True)
    failures.append(name)
opened = len(seen) if not failures else 0
print(f"outline {'FAIL' if failures else 'OPEN' if opened else 'PASS'}" + (f": {opened} item pending" if opened else ""), flush=True)
sys.exit(1 if failures else 0)
