#!/usr/bin/env python3
# Hand-off views against each other, the outline and the keep-out

import argparse
import pathlib
import re
import sys
import tomllib

# layers that the process monitor corner keeps clear, up to met3 and its vias to met4
LEF_CLEAR_LAYERS = {"nwell", "pwell", "li1", "met1", "met2", "met3"}
GDS_CLEAR_LAYERS = range(64, 71)
GDS_CLEAR_DATATYPES = {5, 16, 20, 44}
GDS_PIN_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def compare_ports(name, found, expected):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    for port in missing:
        print(f"FAIL {name}: {port} missing", flush=True)
    for port in extra:
        print(f"FAIL {name}: {port} not a port of the netlist", flush=True)
    report(name, not missing and not extra, f"{len(found & expected)} of {len(expected)} ports")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def inside(box, outline):
    return box[0] >= -1e-6 and box[1] >= -1e-6 and box[2] <= outline[0] + 1e-6 and box[3] <= outline[1] + 1e-6


# readers

def read_netlist(path):
    """Ports of the top module, one name a bit, with their directions."""
    ports = {}
    module = None
    with open(path) as handle:
        for line in handle:
            if module is None:
                match = re.match(r"\s*module\s+(\w+)", line)
                module = match.group(1) if match else None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*(wire|assign|\w+\s+\\?\S+\s*\()", line):
                break
    return module, ports


def read_lef(path):
    macro = {"pins": {}, "obstructions": []}
    pin = None
    layer = None
    section = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "shapes": [], "use": "SIGNAL", "direction": None}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    return macro


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            head = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                attributes[head] = value
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [item.strip('"') for item in tokens[position + 1:end] if item != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(head, arguments[0] if arguments else ""))
                else:
                    attributes.setdefault(head, []).append(arguments)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise SystemExit(f"liberty: unread token {head} {tokens[position]}")
        return (kind, name, attributes, children)

    return group("file", "", )


def read_liberty(path):
    root = liberty_groups(pathlib.Path(path).read_text())
    libraries = [child for child in root[3] if child[0] == "library"]
    if len(libraries) != 1:
        raise SystemExit(f"{path}: expected one library, found {len(libraries)}")
    library = libraries[0]
    cells = [child for child in library[3] if child[0] == "cell"]
    pins = {}
    for cell in cells:
        for child in cell[3]:
            members = [child] if child[0] == "pin" else [grand for grand in child[3] if grand[0] == "pin"] \
                if child[0] == "bus" else []
            for pin in members:
                arcs = []
                for timing in (group for group in pin[3] if group[0] == "timing"):
                    first = None
                    for table in timing[3]:
                        if table[0] in ("cell_rise", "rise_constraint") and "values" in table[2]:
                            first = float(table[2]["values"][0][0].split(",")[0])
                    arcs.append((timing[2].get("related_pin"), timing[2].get("timing_type"),
                                 "sdf_cond" in timing[2], first))
                pins[pin[1]] = {"direction": pin[2].get("direction"), "arcs": arcs}
    return {"name": library[1], "attributes": library[2], "cells": [cell[1] for cell in cells], "pins": pins}


def read_spef(path):
    design = None
    ports = set()
    in_ports = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*PORTS"):
                in_ports = True
            elif in_ports and line.startswith("*"):
                break
            elif in_ports and line.strip():
                ports.add(line.split()[0].replace("\\", ""))
    return design, ports


def corner_conditions(corner):
    match = re.fullmatch(r"\w+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        raise SystemExit(f"corner {corner}: no temperature and voltage in its name")
    temperature = -float(match.group(2)) if match.group(1) else float(match.group(2))
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


def expand(port):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not match:
        return [port]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# checks

def check_lef(path, lef, ports, outline, keepout):
    print(f"handoff views: abstract {path}", flush=True)
    report("lef macro", lef.get("name") == "butare_jbm", f"macro {lef.get('name')}")
    size = lef.get("size", (0, 0))
    report("lef size", abs(size[0] - outline[0]) < 1e-3 and abs(size[1] - outline[1]) < 1e-3,
           f"{size[0]} x {size[1]} um against the outline {outline[0]} x {outline[1]} um")
    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare_ports("lef ports", signals, set(ports))
    wrong = [name for name in signals & set(ports)
             if (lef["pins"][name]["direction"] or "").lower() != ports[name]]
    report("lef directions", not wrong, f"differ from the netlist on {wrong}" if wrong else "as the netlist")

    shapes = [(f"pin {name}", layer, box) for name, pin in lef["pins"].items() for layer, box in pin["shapes"]]
    shapes += [("obstruction", layer, box) for layer, box in lef["obstructions"]]
    outside = [f"{what} on {layer}" for what, layer, box in shapes if not inside(box, outline)]
    report("lef outline", not outside, f"{len(shapes)} shapes, outside the outline: {outside[:5]}")

    blocked = sorted({(what, layer) for what, layer, box in shapes if layer in LEF_CLEAR_LAYERS and overlaps(box, keepout)})
    for what, layer in blocked:
        print(f"FAIL lef keep-out: {layer} {what} reaches into the process monitor corner", flush=True)
    report("lef keep-out", not blocked,
           f"{', '.join(sorted(LEF_CLEAR_LAYERS))} clear over {keepout[2] - keepout[0]:.0f} x {keepout[3] - keepout[1]:.0f} um")
    covered = {layer for what, layer, box in shapes if what == "obstruction"}
    report("lef obstructions", {"met1", "met2", "met3", "met4", "met5"} <= covered,
           f"obstructions on {', '.join(sorted(covered))}")

    # Each supply strap on met5 must run from the west edge to the east edge, where the chip feeds it.
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(supply)
        if not pin or pin["use"] != use:
            report(f"lef supply {supply}", False, f"no {use} pin {supply}")
            continue
        straps = [box for layer, box in pin["shapes"] if layer == "met5" and box[0] <= 1e-6
                  and box[2] >= outline[0] - 1e-6]
        report(f"lef supply {supply}", len(straps) > 0, f"{len(straps)} met5 straps from the west to the east edge")


def check_gds(path, ports, outline, keepout):
    import klayout.db as db

    print(f"handoff views: layout {path}", flush=True)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    report("gds top", len(tops) == 1 and tops[0].name == "butare_jbm", f"top cells {[cell.name for cell in tops]}")
    top = layout.top_cell()
    box = top.dbbox()
    report("gds outline", inside((box.left, box.bottom, box.right, box.top), outline),
           f"extent {box.left}, {box.bottom} to {box.right}, {box.top} um")

    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, set()).add((info.layer, info.datatype))
    compare_ports("gds labels", set(labels) - {"VDD", "VSS"}, set(ports))
    report("gds supply labels", {"VDD", "VSS"} <= set(labels), f"supply labels {sorted({'VDD', 'VSS'} & set(labels))}")

    # Count every mask, pin and label shape up to met3 that reaches into the corner, in the cells too.
    region = db.DBox(*keepout).to_itype(layout.dbu)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in GDS_CLEAR_LAYERS or info.datatype not in GDS_CLEAR_DATATYPES:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, region, True)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            found[f"{info.layer}/{info.datatype}"] = count
    for layer, count in sorted(found.items()):
        print(f"FAIL gds keep-out: {count} shapes on {layer} in the process monitor corner", flush=True)
    report("gds keep-out", not found, "no cell, wire or via up to met3 in the process monitor corner")


def check_liberty(paths, corners, ports):
    clock_to_output = {}
    for path, corner in zip(paths, corners):
        print(f"handoff views: timing view {path}", flush=True)
        liberty = read_liberty(path)
        attributes = liberty["attributes"]
        temperature, voltage = corner_conditions(corner)
        found = (float(attributes.get("nom_temperature", "nan")), float(attributes.get("nom_voltage", "nan")))
        report(f"liberty {corner} corner", found == (temperature, voltage),
               f"library {liberty['name']} at {found[0]} C and {found[1]} V, named for {temperature} C and {voltage} V")
        report(f"liberty {corner} cell", liberty["cells"] == ["butare_jbm"], f"cells {liberty['cells']}")
        compare_ports(f"liberty {corner} ports", set(liberty["pins"]), set(ports))

        # Each lane input has setup and hold on both edges of its own lane clock.
        lane_misses = []
        for port in ports:
            lane = re.fullmatch(r"rx_(?:data(\d)\[\d\]|ctl(\d))", port)
            if not lane or port not in liberty["pins"]:
                continue
            clock = f"rx_lclk{lane.group(1) or lane.group(2)}"
            kinds = {kind for related, kind, _, _ in liberty["pins"][port]["arcs"] if related == clock}
            wanted = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
            if not wanted <= kinds:
                lane_misses.append(f"{port} lacks {sorted(wanted - kinds)}")
        report(f"liberty {corner} lane edges", not lane_misses,
               "setup and hold on both lane clock edges" if not lane_misses else "; ".join(lane_misses[:5]))

        for port, pin in liberty["pins"].items():
            for related, kind, early, value in pin["arcs"]:
                if kind in ("rising_edge", "falling_edge") and value is not None and not early:
                    clock_to_output.setdefault(port, {})[corner] = max(value, clock_to_output.get(port, {}).get(corner, 0))

    # A corner's view holds its own clock-to-output: slow above typical above fast.
    order = [corner for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95") if corner in corners]
    unordered = [port for port, values in clock_to_output.items()
                 if len(values) == len(order) and any(values[slow] <= values[fast] for slow, fast in zip(order, order[1:]))]
    sample = next(iter(sorted(clock_to_output)), None)
    figures = ", ".join(f"{corner} {clock_to_output[sample][corner]:.3f} ns" for corner in order
                        if sample and corner in clock_to_output[sample])
    report("liberty clock-to-output", clock_to_output and not unordered,
           f"{len(clock_to_output)} outputs, out of order at {unordered[:5]}" if unordered
           else f"{len(clock_to_output)} outputs fall from slow to fast, {sample}: {figures}")


def check_pins(path, ports, lef, floorplan_path):
    print(f"handoff views: pin order {path}", flush=True)
    pins = tomllib.loads(pathlib.Path(path).read_text())["pins"]
    planned = tomllib.loads(pathlib.Path(floorplan_path).read_text())["pins"]
    placed = {}
    for side in ("west", "north", "east", "south"):
        for place in pins.get(side, {}).get("places", []):
            placed.setdefault(place["port"], []).append((side, place))
    twice = sorted(port for port, places in placed.items() if len(places) > 1)
    report("pins once", not twice, f"placed more than once: {twice}" if twice else "each port placed once")
    compare_ports("pins ports", set(placed), set(ports))

    # Each place must lie on its pin's shape in the abstract, on the same layer.
    astray = []
    for port, places in placed.items():
        shapes = lef["pins"].get(port, {}).get("shapes", [])
        for side, place in places:
            if not any(layer == place["layer"] and box[0] - 1e-3 <= place["x"] <= box[2] + 1e-3
                       and box[1] - 1e-3 <= place["y"] <= box[3] + 1e-3 for layer, box in shapes):
                astray.append(port)
    report("pins on the abstract", not astray, f"off their abstract pin: {astray[:5]}" if astray
           else "every place lies on its pin in the abstract")

    # The order along each edge must be the floorplan's.
    expected = {side: [bit for port in planned[side]["order"] for bit in expand(port)] for side in ("west", "east")}
    north = planned["north"]
    expected["north"] = [bit for port in north["west"] + [north["centre"]] + north["east"] for bit in expand(port)]
    for side, order in expected.items():
        found = [place["port"] for place in pins.get(side, {}).get("places", [])]
        report(f"pins {side} order", found == order, f"{len(found)} pins in the floorplan's order" if found == order
               else f"first difference at {next((a, b) for a, b in zip(found + [None] * len(order), order) if a != b)}")


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True, help="corner of each Liberty and SPEF file, in order")
parser.add_argument("--spef", nargs="+", required=True)
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--outline", required=True, help="die fixed at RTL freeze, WIDTHxHEIGHT in um")
parser.add_argument("--floorplan", required=True, help="floorplan settings, for the pin order and the keep-out")
args = parser.parse_args()

outline = tuple(float(value) for value in args.outline.split("x"))
settings = tomllib.loads(pathlib.Path(args.floorplan).read_text())
keepout = (outline[0] - settings["keepout"]["width"], outline[1] - settings["keepout"]["height"], outline[0], outline[1])

print(f"handoff views: netlist {args.netlist}", flush=True)
module, ports = read_netlist(args.netlist)
report("netlist top", module == "butare_jbm" and len(ports) > 0, f"module {module} with {len(ports)} ports")

lef = read_lef(args.lef)
check_lef(args.lef, lef, ports, outline, keepout)
check_gds(args.gds, ports, outline, keepout)
check_liberty(args.liberty, args.corners, ports)

for path, corner in zip(args.spef, args.corners):
    print(f"handoff views: parasitics {path}", flush=True)
    design, spef_ports = read_spef(path)
    report(f"spef {corner} design", design == "butare_jbm", f"design {design}")
    compare_ports(f"spef {corner} ports", spef_ports, set(ports))

for path in args.sdc:
    print(f"handoff views: constraints {path}", flush=True)
    text = pathlib.Path(path).read_text()
    named = set()
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        named.update(group.strip("{}").split())
    unknown = sorted(named - set(ports))
    report(f"sdc {pathlib.Path(path).name}", not unknown and bool(named),
           f"names {len(named)} ports" + (f", unknown: {unknown[:5]}" if unknown else ", all of the netlist"))

check_pins(args.pins, ports, lef, args.floorplan)

print(f"handoff views {'FAIL' if failures else 'PASS'}", flush=True)
sys.exit(1 if failures else 0)
