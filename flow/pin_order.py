#!/usr/bin/env python3
# Pin order of the final layout

import argparse
import collections
import re
import statistics

EDGES = ("west", "north", "east", "south")


def read_pins(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = []
    for block in section.split(";")[1:]:
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not name or re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not (place and shape):
            raise SystemExit(f"pin order: {name.group(1)} has no placed shape in {def_path}")
        x, y = (int(value) for value in place.groups())
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        box = ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)
        pins.append({"port": name.group(1).replace("\\", ""), "layer": shape.group(1), "box": box})
    return die, pins


# The floorplan gives each pin a point on the die edge, at the middle of its shape along the edge.
def edge_point(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge = min(distances, key=distances.get)
    middle_x = (box[0] + box[2]) / 2
    middle_y = (box[1] + box[3]) / 2
    point = {"west": (die[0], middle_y), "east": (die[2], middle_y),
             "south": (middle_x, die[1]), "north": (middle_x, die[3])}[edge]
    return edge, point


# Join consecutive bits of one bus into a range, as flow/floorplan.toml writes them.
def compress(ports):
    groups = []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match and groups and groups[-1][0] == match.group(1):
            name, first, last = groups[-1]
            bit = int(match.group(2))
            step = (1 if last > first else -1) if last != first else bit - last
            if abs(step) == 1 and bit == last + step:
                groups[-1] = (name, first, bit)
                continue
        groups.append((match.group(1), int(match.group(2)), int(match.group(2))) if match else (port, None, None))
    return [name if first is None else f"{name}[{first}:{last}]" if first != last else f"{name}[{first}]"
            for name, first, last in groups]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_path)
    if not pins:
        raise SystemExit(f"pin order: no pins found in {arguments.def_path}")

    # sort each edge as the floorplan lists it
    sides = collections.defaultdict(list)
    for pin in pins:
        edge, point = edge_point(pin["box"], die)
        sides[edge].append({**pin, "x": point[0], "y": point[1]})
    for edge, side in sides.items():
        side.sort(key=lambda pin: -pin["y"] if edge in ("west", "east") else pin["x"])

    # measure pitch and layers
    gaps = [round(abs(first["x"] - second["x"]) + abs(first["y"] - second["y"]), 3)
            for side in sides.values() for first, second in zip(side, side[1:])]
    # Pins snap to their layer's tracks, so the pitch is the mean of the gaps between neighbours.
    median = statistics.median(gaps)
    pitch = round(statistics.mean(gap for gap in gaps if gap < 1.5 * median), 1)
    layers = {}
    for orientation, edges in (("horizontal_layer", ("west", "east")), ("vertical_layer", ("north", "south"))):
        found = {pin["layer"] for edge in edges for pin in sides.get(edge, [])}
        if len(found) != 1:
            raise SystemExit(f"pin order: {orientation} is not one layer: {sorted(found)}")
        layers[orientation] = found.pop()

    lines = ["# Butare-JBM pin order, written by flow/pin_order.py from the final layout",
             "", "[pins]", f"pitch = {pitch}"]
    lines += [f'{key} = "{value}"' for key, value in layers.items()]
    lines += [f"die = [{', '.join(f'{value:.3f}' for value in die)}]"]
    for edge in EDGES:
        side = sides.get(edge, [])
        direction = "north to south" if edge in ("west", "east") else "west to east"
        lines += ["", f"# {direction}", f"[pins.{edge}]", "order = ["]
        lines += [f'    "{group}",' for group in compress([pin["port"] for pin in side])]
        lines += ["]", "places = ["]
        lines += [f'    {{port = "{pin["port"]}", layer = "{pin["layer"]}", x = {pin["x"]:.3f}, y = {pin["y"]:.3f}}},'
                  for pin in side]
        lines += ["]"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(sides.get(edge, []))} {edge}" for edge in EDGES)
    print(f"pin order: {len(pins)} pins ({counts}) written to {arguments.out}")


if __name__ == "__main__":
    main()
