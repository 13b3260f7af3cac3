#!/usr/bin/env python3
"""Mask comparison of two layouts."""

import argparse
import sys

import klayout.db as db

# sky130 drawing layers by GDS layer and datatype
LAYERS = {
    "nwell": (64, 20), "diff": (65, 20), "tap": (65, 44), "psdm": (94, 20), "nsdm": (93, 44), "hvi": (75, 20),
    "poly": (66, 20), "licon": (66, 44), "npc": (95, 20), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20), "via3": (70, 44),
    "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the start layout")
parser.add_argument("--after", required=True, help="GDS of the fixed layout")
parser.add_argument("--allow", nargs="*", default=[], help="layers that may differ")
parser.add_argument("--layers", nargs="*", help="compare only these layers")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

unknown = [name for name in args.allow + (args.layers or []) if name not in LAYERS]
if unknown:
    print(f"FAIL unknown layer {unknown[0]}")
    sys.exit(1)


def flat(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    print(f"mask diff: read {path}, top cell {top.name}", flush=True)
    return layout, top


before, before_top = flat(args.before)
after, after_top = flat(args.after)
print("| layer | area before (um2) | area after (um2) | area that differs (um2) | verdict |")
print("|---|---|---|---|---|")
failures = 0
for name, (number, datatype) in LAYERS.items():
    if args.layers and name not in args.layers:
        continue
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        region.threads = args.threads
        regions.append(region.merged())
    difference = (regions[0] ^ regions[1]).area() * before.dbu * before.dbu
    changed = difference > 0
    allowed = name in args.allow
    verdict = "changed" if changed else "same"
    if changed and not allowed:
        verdict = "FAIL changed"
        failures += 1
    print(f"| {name} | {regions[0].area() * before.dbu ** 2:.1f} | {regions[1].area() * after.dbu ** 2:.1f} | "
          f"{difference:.3f} | {verdict} |", flush=True)
print(f"mask diff {'FAIL' if failures else 'PASS'}: {failures} layers changed outside {' '.join(args.allow) or 'none'}")
sys.exit(1 if failures else 0)
