#!/usr/bin/env python3
"""Pin order of the block, read from its DEF."""

import argparse
import csv
import re


def read_pins(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = []
    for block in section.split(";")[1:]:
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        if not (name and place and layer) or re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        x, y = (int(value) for value in place.groups())
        pins.append((name.group(1).replace("\\", ""), x, y, layer.group(1)))
    return units, die, pins


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_path)
    if not pins:
        raise SystemExit(f"pin order: no pins found in {arguments.def_path}")

    # order each edge as the floorplan lists it: north to south on the sides, west to east on the top and bottom
    rows = []
    for name, x, y, layer in pins:
        edge = edge_of(x, y, die)
        key = -y if edge in ("west", "east") else x
        rows.append((edge, key, name, x / units, y / units, layer))
    rows.sort(key=lambda row: (["west", "north", "east", "south"].index(row[0]), row[1]))

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "pin", "x_um", "y_um", "layer"])
        position = {}
        for edge, _, name, x, y, layer in rows:
            position[edge] = position.get(edge, 0) + 1
            writer.writerow([edge, position[edge], name, f"{x:.3f}", f"{y:.3f}", layer])
    print(f"pin order: {len(rows)} pins written to {arguments.out}")


if __name__ == "__main__":
    main()
