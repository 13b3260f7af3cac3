#!/usr/bin/env python3
# Spare group map

import argparse
import collections
import pathlib
import re
import struct
import sys
import tomllib
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
parser.add_argument("--floorplan", default="flow/floorplan.toml", help="keep-out size")
parser.add_argument("--reach", type=float, required=True, help="largest rectilinear distance from a row to a group, um")
parser.add_argument("--step", type=float, default=4.0, help="sample spacing along each row, um")
parser.add_argument("--grid", type=float, default=2.0, help="grid of the distance search, um")
parser.add_argument("--png", help="map of the core with macros, keep-out, groups and distances")
parser.add_argument("--used", help="table of a metal-only fix (first column the instance), whose spares are counted "
                                   "and marked")
args = parser.parse_args()

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def give_up(detail):
    print(f"FAIL {detail}", flush=True)
    print("spare map FAIL", flush=True)
    sys.exit(1)


# cell and macro sizes
sizes = {}
for lef in args.lef:
    current = None
    for line in pathlib.Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            current = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and current and current not in sizes:
            sizes[current] = (float(words[1]), float(words[3]))

# placed design
print(f"spare map: {args.def_file}", flush=True)
text = pathlib.Path(args.def_file).read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not units or not die or not section:
    give_up(f"{args.def_file}: no units, die area or components")
units = int(units.group(1))
die = [int(value) / units for value in die.groups()]

rows = []
for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
    x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
    for index in range(up):
        rows.append((x / units, (y + index * step_y) / units, (x + across * step_x) / units))
if not rows:
    give_up(f"{args.def_file}: no rows")

entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
if len(entries) != int(section.group(1)):
    give_up(f"{args.def_file}: {len(entries)} components read, {section.group(1)} declared")
components = {}
for entry in entries:
    match = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))?", entry, re.S)
    if not match:
        give_up(f"{args.def_file}: cannot read component '{entry[:60]}'")
    name, master, x, y, orient = match.groups()
    components[name.replace("\\", "")] = (master, None if x is None else int(x) / units,
                                          None if y is None else int(y) / units, orient)

unknown = sorted({master for master, *_ in components.values() if master not in sizes})
if unknown:
    give_up(f"{len(unknown)} masters without a LEF size, first {unknown[0]}")


def box(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


macros = [box(name) for name, (master, *_) in components.items() if master.startswith("sky130_sram")]
keep = tomllib.loads(pathlib.Path(args.floorplan).read_text())["keepout"]
keepout = (die[2] - keep["width"], die[3] - keep["height"], die[2], die[3])

# groups, by instance name
groups = collections.defaultdict(list)
for name, (master, x, y, orient) in components.items():
    match = re.fullmatch(r"spare_(\d+)_[a-z0-9]+_\d+", name)
    if match:
        if x is None:
            give_up(f"spare cell {name} is not placed")
        groups[int(match.group(1))].append(name)
if not groups:
    give_up(f"{args.def_file}: no spare groups (no instance named spare_NNN_CELL_N)")

by_type = collections.Counter(components[name][0] for members in groups.values() for name in members)
# Timing repair may resize a spare flop on its scan wire, so groups are compared by cell kind, drive aside.
mixes = collections.Counter(tuple(sorted(collections.Counter(re.sub(r"_\d+$", "", components[name][0])
                                                             for name in members).items()))
                            for members in groups.values())
area = sum(sizes[master][0] * sizes[master][1] * count for master, count in by_type.items())
print(f"spare map: {len(groups)} groups, {sum(by_type.values())} cells, {area:.1f} um2", flush=True)
print("| cell | count | area (um2) |", flush=True)
print("|---|---|---|", flush=True)
for master, count in sorted(by_type.items()):
    print(f"| {master.replace('sky130_fd_sc_hd__', '')} | {count} | {sizes[master][0] * sizes[master][1] * count:.1f} |",
          flush=True)
# spares that a metal-only fix has taken, by type, against those left
used = set()
if args.used:
    table_rows = pathlib.Path(args.used).read_text().splitlines()[1:]
    used = {row.split("\t")[0] for row in table_rows if re.match(r"spare_\d+_", row)}
    unknown = sorted(name for name in used if name not in components)
    if unknown:
        give_up(f"{args.used} names spare {unknown[0]}, which the layout lacks")
    taken = collections.Counter(components[name][0] for name in used)
    print(f"spare map: {len(used)} spares used in {len({name.split('_')[1] for name in used})} groups", flush=True)
    print("| cell | used | left |", flush=True)
    print("|---|---|---|", flush=True)
    for master, count in sorted(by_type.items()):
        print(f"| {master.replace('sky130_fd_sc_hd__', '')} | {taken[master]} | {count - taken[master]} |", flush=True)
report("group mix", len(mixes) == 1, f"every group holds the same {sum(dict(next(iter(mixes))).values())} cells"
       if len(mixes) == 1 else f"{len(mixes)} different mixes among the groups")
in_keepout = [number for number, members in groups.items() for name in members
              if box(name)[2] > keepout[0] and box(name)[3] > keepout[1]]
report("keep-out", not in_keepout, f"{len(set(in_keepout))} groups reach into the corner")
on_macro = [number for number, members in groups.items() for name in members
            if any(box(name)[0] < m[2] and m[0] < box(name)[2] and box(name)[1] < m[3] and m[1] < box(name)[3]
                   for m in macros)]
report("macros", not on_macro, f"{len(set(on_macro))} groups overlap a macro")

# Search the core on a grid from every spare cell, four ways, so that the distance runs around the macros.
step = args.grid
core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
        max(row[1] for row in rows) + 2.72)
columns = int((core[2] - core[0]) / step) + 1
lines = int((core[3] - core[1]) / step) + 1
blocked = numpy.zeros((lines, columns), dtype=bool)
for x1, y1, x2, y2 in macros:
    blocked[max(0, int((y1 - core[1]) / step)):int((y2 - core[1]) / step) + 1,
            max(0, int((x1 - core[0]) / step)):int((x2 - core[0]) / step) + 1] = True
distance = numpy.full((lines, columns), numpy.inf)
frontier = []
for members in groups.values():
    for name in members:
        x1, y1, x2, y2 = box(name)
        column = min(columns - 1, max(0, int(((x1 + x2) / 2 - core[0]) / step)))
        line = min(lines - 1, max(0, int(((y1 + y2) / 2 - core[1]) / step)))
        distance[line, column] = 0.0
        frontier.append((line, column))
frontier = numpy.array(sorted(set(frontier)))
level = 0
while len(frontier):
    level += 1
    candidates = numpy.concatenate([frontier + offset for offset in ((1, 0), (-1, 0), (0, 1), (0, -1))])
    inside = ((candidates[:, 0] >= 0) & (candidates[:, 0] < lines) & (candidates[:, 1] >= 0)
              & (candidates[:, 1] < columns))
    candidates = candidates[inside]
    candidates = candidates[~blocked[candidates[:, 0], candidates[:, 1]]
                            & numpy.isinf(distance[candidates[:, 0], candidates[:, 1]])]
    candidates = numpy.unique(candidates, axis=0)
    distance[candidates[:, 0], candidates[:, 1]] = level * step
    frontier = candidates

# sample every row outside the macros and the keep-out
samples = []
for x1, y, x2 in rows:
    centre_y = y + 1.36
    x = x1 + args.step / 2
    while x < x2:
        if not (keepout[0] <= x <= keepout[2] and keepout[1] <= centre_y <= keepout[3]) and \
                not any(m[0] <= x <= m[2] and m[1] <= centre_y <= m[3] for m in macros):
            line = min(lines - 1, int((centre_y - core[1]) / step))
            column = min(columns - 1, int((x - core[0]) / step))
            samples.append((distance[line, column], x, centre_y))
        x += args.step
if not samples:
    give_up("no row lies outside the macros and the keep-out")
reached = numpy.array([sample[0] for sample in samples])
unreached = int(numpy.isinf(reached).sum())
report("rows reached", not unreached, f"{len(samples)} row samples every {args.step:g} um, {unreached} reach no group")
if not unreached:
    worst = max(samples)
    print(f"spare map: distance from a row to the nearest group, 95th percentile {numpy.percentile(reached, 95):.0f} um, "
          f"median {numpy.median(reached):.0f} um", flush=True)
    report("reach", worst[0] <= args.reach, f"largest {worst[0]:.0f} um at ({worst[1]:.0f}, {worst[2]:.0f}) um "
           f"against {args.reach:.0f} um")


# Write an RGB picture as PNG, rows from the top.
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                                   + chunk(b"IEND", b""))


# Shade each free grid point by its distance, white near a group to dark red at the reach and beyond.
if args.png:
    scale = max(1, int(round(4.0 / step)))
    shade = numpy.clip(numpy.nan_to_num(distance, posinf=args.reach) / args.reach, 0.0, 1.0)
    pixels = numpy.stack([255 - 80 * shade, 255 - 230 * shade, 255 - 230 * shade], axis=-1)
    pixels[blocked] = (150, 150, 160)
    for x1, y1, x2, y2 in [keepout]:
        region = (slice(max(0, int((y1 - core[1]) / step)), lines), slice(max(0, int((x1 - core[0]) / step)), columns))
        pixels[region] = (235, 200, 60)
    for members in groups.values():
        xs = [(box(name)[0] + box(name)[2]) / 2 for name in members]
        ys = [(box(name)[1] + box(name)[3]) / 2 for name in members]
        column = int((sum(xs) / len(xs) - core[0]) / step)
        line = int((sum(ys) / len(ys) - core[1]) / step)
        colour = (20, 150, 40) if used & set(members) else (20, 60, 200)
        pixels[max(0, line - 4):line + 5, max(0, column - 4):column + 5] = colour
    pixels = pixels[::scale, ::scale][::-1]
    write_png(args.png, pixels)
    print(f"spare map: picture {args.png}, {pixels.shape[1]} x {pixels.shape[0]} pixels, "
          f"{step * scale:g} um a pixel", flush=True)

print(f"spare map {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
