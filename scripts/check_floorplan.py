#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
parser.add_argument("--start", help="floorplan DEF, for the starting utilization")
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
parser.add_argument("--floorplan", default="flow/floorplan.toml")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--pending", help="pending list: a row KEY/ITEM with its reason keeps a failing item open")
args = parser.parse_args()

targets = tomllib.loads(pathlib.Path(args.floorplan).read_text())
failures = []


# Items listed as open in the pending list, by name with spaces as underscores, with their reasons
pending = {}
if args.pending:
    for line in pathlib.Path(args.pending).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("check-floorplan/"):
            pending[words[0][len("check-floorplan/"):]] = words[1].strip() if len(words) > 1 else ""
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


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def expand(port):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not match:
        return [port]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# LEF sizes and via layers
sizes = {}
via_layers = {}
for lef_path in args.lef:
    text = pathlib.Path(lef_path).read_text()
    current = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            current = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and current and current not in sizes:
            sizes[current] = (float(words[1]), float(words[3]))
    for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
        via_layers[match.group(1)] = re.findall(r"LAYER (\S+) ;", match.group(0))


class Design:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append([x / self.units, y / self.units, (x + count * step) / self.units, y / self.units + 2.72])
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            self.components[match.group(1).replace("\\", "")] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None}
        self.pins = {}
        for entry in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            if match and "USE POWER" not in entry and "USE GROUND" not in entry:
                self.pins[match.group(1).replace("\\", "")] = {
                    "x": int(place.group(1)) / self.units if place else None,
                    "y": int(place.group(2)) / self.units if place else None,
                    "layer": layer.group(1) if layer else None}
        self.blockages = []
        for entry in self.section(text, "BLOCKAGES"):
            match = re.match(r"-\s+(LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if match:
                box = [int(value) / self.units for value in match.groups()[2:]]
                self.blockages.append((match.group(2) or "placement", box))
        self.vias = {}
        for entry in self.section(text, "VIAS"):
            match = re.match(r"-\s+(\S+).*?\+ LAYERS (\S+) \S+ (\S+)", entry)
            if match:
                self.vias[match.group(1)] = [match.group(2), match.group(3)]
        self.special_wires = []
        self.special_vias = []
        for entry in self.section(text, "SPECIALNETS"):
            for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                layer_match = re.match(r"\s*(\S+)\s+(\d+)", segment)
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
                via = re.search(r"\)\s+(\w+)\s*$", segment.strip())
                if not layer_match or not points:
                    continue
                layer, width = layer_match.group(1), int(layer_match.group(2)) / self.units
                shape = re.search(r"\+ SHAPE (\w+)", segment)
                coordinates = []
                for x, y in points:
                    x = coordinates[-1][0] if x == "*" else int(x) / self.units
                    y = coordinates[-1][1] if y == "*" else int(y) / self.units
                    coordinates.append((x, y))
                if via and len(points) == 1:
                    self.special_vias.append((via.group(1), coordinates[0]))
                elif len(coordinates) >= 2:
                    (x1, y1), (x2, y2) = coordinates[0], coordinates[-1]
                    half = width / 2
                    self.special_wires.append((layer, [min(x1, x2) - half, min(y1, y2) - half,
                                                       max(x1, x2) + half, max(y1, y2) + half],
                                               shape.group(1) if shape else ""))
        self.nets = {}
        for entry in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)", entry)
            if match:
                connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
                self.nets[match.group(1)] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", "\n".join(self.section(text, "NETS"))))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    def box(self, name):
        component = self.components[name]
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [component["x"], component["y"], component["x"] + width, component["y"] + height]


print(f"reading {args.def_file}", flush=True)
design = Design(args.def_file)
die = design.die
core = [min(row[0] for row in design.rows), min(row[1] for row in design.rows),
        max(row[2] for row in design.rows), max(row[3] for row in design.rows)]
macros = {name: comp for name, comp in design.components.items()
          if comp["master"] in sizes and comp["master"].startswith("sky130_sram")}
print(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(design.components)} components, "
      f"{len(macros)} macros", flush=True)

# outline
outline = targets["outline"]
width, height = core[2] - core[0], core[3] - core[1]
report("aspect", abs(width / height - outline["aspect"]) <= 0.02 and width > height,
       f"core {width:.1f} x {height:.1f} um, {width / height:.3f}:1 against {outline['aspect']}:1 wide east-west")
if args.start:
    start = Design(args.start)
    start_core = [min(row[0] for row in start.rows), min(row[1] for row in start.rows),
                  max(row[2] for row in start.rows), max(row[3] for row in start.rows)]
    area = sum(math_area for math_area in (
        sizes[comp["master"]][0] * sizes[comp["master"]][1] for comp in start.components.values()
        if comp["master"] in sizes and "tapvpwrvgnd" not in comp["master"]))
    core_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1])
    # The spare groups come in at placement, and count towards the starting utilization, which they must not push over its target.
    spares = [comp["master"] for name, comp in design.components.items()
              if re.fullmatch(r"spare_\d+_[a-z0-9]+_\d+", name)]
    spare_area = sum(sizes[master][0] * sizes[master][1] for master in spares if master in sizes)
    utilization = (area + spare_area) / core_area
    report("utilization", outline["utilization"] - 0.005 <= utilization <= outline["utilization"],
           f"{100 * utilization:.2f}% of the core at the floorplan, cells and macros, with {len(spares)} spare cells "
           f"({spare_area:.0f} um2), against at most {100 * outline['utilization']:g}%")
placed_area = sum(sizes[comp["master"]][0] * sizes[comp["master"]][1]
                  for comp in design.components.values() if comp["master"] in sizes)
print(f"info: {100 * placed_area / (width * height):.1f}% of the core is used after placement, taps included", flush=True)

# keep-out
keep = targets["keepout"]
keepout = [die[2] - keep["width"], die[3] - keep["height"], die[2], die[3]]
rows_in = [row for row in design.rows if overlaps(row, keepout)]
report("keepout rows", not rows_in, f"{len(rows_in)} rows reach into {keepout}")
cells_in = [name for name, comp in design.components.items()
            if comp["x"] is not None and comp["master"] in sizes and overlaps(design.box(name), keepout)]
report("keepout cells", not cells_in, f"{len(cells_in)} cells in the corner {cells_in[:5]}")
for layer in ("placement", "met1", "met2", "met3"):
    covered = any(kind == layer and box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2]
                  and box[3] >= keepout[3] for kind, box in design.blockages)
    report(f"keepout blockage {layer}", covered, "covers the corner" if covered else "missing")
low_wires = [(layer, box) for layer, box, _ in design.special_wires
             if layer in ("li1", "met1", "met2", "met3") and overlaps(box, keepout)]
report("keepout low metal", not low_wires, f"{len(low_wires)} supply shapes on met1 to met3 in the corner")
low_vias = []
for via, (x, y) in design.special_vias:
    layers = design.vias.get(via) or via_layers.get(via, [])
    if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3] and set(layers) & {"li1", "met1", "met2", "met3"}:
        low_vias.append(via)
report("keepout vias", not low_vias, f"{len(low_vias)} vias below met4 in the corner")
pins_in = [port for port, pin in design.pins.items()
           if pin["x"] is not None and keepout[0] <= pin["x"] <= keepout[2] and keepout[1] <= pin["y"] <= keepout[3]]
report("keepout pins", not pins_in, f"{len(pins_in)} pins in the corner {pins_in[:5]}")

# pins
pin_targets = targets["pins"]
# A pin's origin stands half a shape inside the die, so that its whole shape lies within the outline.
edge_reach = 1.0
sides = {}
for port, pin in design.pins.items():
    if pin["x"] is None:
        sides.setdefault("unplaced", []).append(port)
    elif pin["x"] <= die[0] + edge_reach:
        sides.setdefault("west", []).append(port)
    elif pin["x"] >= die[2] - edge_reach:
        sides.setdefault("east", []).append(port)
    elif pin["y"] <= die[1] + edge_reach:
        sides.setdefault("south", []).append(port)
    elif pin["y"] >= die[3] - edge_reach:
        sides.setdefault("north", []).append(port)
    else:
        sides.setdefault("inside", []).append(port)
report("pins placed", not sides.get("unplaced") and not sides.get("inside"),
       f"{len(sides.get('unplaced', []))} unplaced, {len(sides.get('inside', []))} off the die edge")
north = pin_targets["north"]
expected = {
    "north": [bit for port in north["west"] for bit in expand(port)] + [north["centre"]]
    + [bit for port in north["east"] for bit in expand(port)],
    "west": [bit for port in pin_targets["west"]["order"] for bit in expand(port)],
    "east": [bit for port in pin_targets["east"]["order"] for bit in expand(port)],
}
order_keys = {"north": lambda port: design.pins[port]["x"], "south": lambda port: design.pins[port]["x"],
              "west": lambda port: -design.pins[port]["y"], "east": lambda port: -design.pins[port]["y"]}
for side, ports in expected.items():
    found = sorted(sides.get(side, []), key=order_keys[side])
    report(f"pins {side}", found == ports,
           f"{len(found)} pins in order" if found == ports else
           f"expected {ports[:4]}..., found {found[:4]}... ({len(found)} against {len(ports)})")
south_ports = {f"scan_{kind}[{chain}]" for kind in ("in", "out") for chain in range(pin_targets["south"]["chains"])}
south_ports |= set(pin_targets["south"]["centre"])
report("pins south", set(sides.get("south", [])) == south_ports,
       f"{len(sides.get('south', []))} pins against {len(south_ports)}")
clock = design.pins.get(north["centre"])
centre = (die[0] + die[2]) / 2
report("clock pin", clock is not None and abs(clock["x"] - centre) <= pin_targets["pitch"],
       f"{north['centre']} at x {clock['x'] if clock else None}, die centre {centre:.1f}")
report("north pins west of keepout", all(design.pins[port]["x"] < keepout[0] for port in sides.get("north", [])),
       "all north pins lie west of the corner")

# lane capture registers beside their pins
lanes = targets["lanes"]
for lane in range(lanes["count"]):
    names = [bit for port in lanes["pins"] for bit in expand(port.format(lane=lane))]
    lane_pins = [design.pins[name] for name in names if name in design.pins]
    pattern = lanes["capture"].format(lane=lane)
    cells = [name for name in design.components if name.startswith(pattern)]
    farthest = 0.0
    for name in cells:
        component = design.components[name]
        if component["x"] is None:
            farthest = float("inf")
            continue
        box = design.box(name)
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        farthest = max(farthest, min(((centre_x - pin["x"]) ** 2 + (centre_y - pin["y"]) ** 2) ** 0.5
                                     for pin in lane_pins))
    report(f"lane {lane} capture", cells and lane_pins and farthest <= 50.0,
           f"{len(cells)} capture cells, the farthest {farthest:.1f} um from a lane pin, against 50 um")

# macros
macro_targets = targets["macros"]
orientations = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
report("macro count", len(macros) == sum(len(row["instances"]) for row in macro_targets["row"]),
       f"{len(macros)} SRAMs placed")
for index, row in enumerate(macro_targets["row"], start=1):
    members = []
    for wrapper in row["instances"]:
        names = [name for name in macros if re.split(r"[./]", name)[0] == wrapper]
        if len(names) != 1:
            report(f"row {index} {wrapper}", False, f"found {names}")
            continue
        members.append(names[0])
    boxes = sorted((design.box(name), name) for name in members)
    if len(boxes) != len(row["instances"]):
        continue
    wrong = [name for name in members if macros[name]["orient"] != orientations[row["orientation"]]
             or macros[name]["status"] != "FIXED"]
    report(f"row {index} orientation", not wrong,
           f"{row['orientation']} and fixed" if not wrong else f"wrong orientation or not fixed: {wrong}")
    band_ok = all(overlaps([core[0], box[1], core[2], box[3]], boxes[0][0]) for box, _ in boxes)
    gaps = [right[0][0] - left[0][2] for left, right in zip(boxes, boxes[1:])]
    ends = [boxes[0][0][0] - core[0], core[2] - boxes[-1][0][2]]
    if row.get("beside_keepout"):
        ends[1] = keepout[0] - boxes[-1][0][2]
    ends_ok = all(end == 0 or end >= macro_targets["min_row"] for end in (round(value, 3) for value in ends))
    report(f"row {index} gaps", band_ok and min(gaps) >= macro_targets["min_gap"] and ends_ok,
           f"gaps {', '.join(f'{gap:.1f}' for gap in gaps)} um, ends {ends[0]:.1f} and {ends[1]:.1f} um")
    if row.get("beside_keepout"):
        clear = keepout[0] - boxes[-1][0][2]
        report(f"row {index} keepout clearance", clear >= targets["keepout"]["clearance"],
               f"{clear:.1f} um west of the corner")

# scan
flops = {name: comp for name, comp in design.components.items() if re.search(r"__s?e?df", comp["master"])}
plain = [name for name, comp in flops.items() if not re.search(r"__se?df", comp["master"])]
report("scan flops", not plain, f"{len(flops) - len(plain)} scan flops, {len(plain)} plain {plain[:3]}")
pin_net = {}
for net, connections in design.nets.items():
    for inst, pin in connections:
        pin_net[(inst, pin)] = net


def source_port(net, depth=0, inverted=False):
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            return f"~{pin}" if inverted else pin
    for inst, pin in design.nets.get(net, []):
        master = design.components.get(inst, {}).get("master", "")
        if pin in ("X", "Y") and re.search(r"__(buf|clkbuf|inv|clkinv)_", master) and depth < 64:
            return source_port(pin_net.get((inst, "A")), depth + 1, inverted ^ (pin == "Y"))
    return None


enables = {source_port(pin_net.get((name, "SCE"))) for name in flops if name not in plain}
report("scan enable", enables <= {"scan_en"}, f"scan enables driven from {sorted(str(net) for net in enables)}")
chain_count = pin_targets["south"]["chains"]
scan_targets = targets["scan"]
driver = {}
loads = {}
for net, connections in design.nets.items():
    for inst, pin in connections:
        if inst == "PIN":
            if pin.startswith("scan_in"):
                driver[net] = ("PIN", pin)
            continue
        master = design.components.get(inst, {}).get("master", "")
        if pin in ("Q", "X", "Q_N"):
            driver[net] = (inst, pin)
        else:
            loads.setdefault(net, []).append((inst, pin, master))


def next_scan_inputs(net, depth=0):
    found = []
    for inst, pin, master in loads.get(net, []):
        if pin == "SCD":
            found.append(inst)
        elif re.search(r"__(buf|clkbuf|dlygate|inv|clkinv)", master) and depth < 16:
            output = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
            found += next_scan_inputs(output, depth + 1)
    return found


def falling_edge(name):
    clock = pin_net.get((name, "CLK"))
    for inst, pin in design.nets.get(clock, []):
        master = design.components.get(inst, {}).get("master", "")
        if pin == "Y" and re.search(r"__(clk)?inv_", master):
            return True
    return pin_net.get((name, "CLK_N")) is not None


heads = {}
for net, (inst, pin) in driver.items():
    if inst == "PIN":
        heads[pin] = next_scan_inputs(net)
stitched = any(heads.values())
if not stitched:
    print(f"info: scan chains not stitched yet; {len(flops) - len(plain)} scan flops wait for {chain_count} chains",
          flush=True)
else:
    chained = set()
    lengths = []
    misordered = []
    bad_ends = []
    for chain in range(chain_count):
        start = heads.get(f"scan_in[{chain}]", [])
        members = []
        current = start[0] if len(start) == 1 else None
        while current and current not in chained:
            chained.add(current)
            members.append(current)
            output = pin_net.get((current, "Q")) or pin_net.get((current, "Q_N"))
            following = next_scan_inputs(output)
            current = following[0] if len(following) == 1 else None
        lengths.append(len(members))

        # A rising-edge register heads the chain, because scan_in has half the shift period and would leave a
        # falling-edge head nothing; the falling-edge registers follow it, ahead of the other rising ones.
        falling = [falling_edge(name) for name in members]
        if falling and (falling[0] or falling[1:] != sorted(falling[1:], reverse=True)):
            misordered.append(chain)
        if members and scan_targets["sync_first_stage"] in members[-1]:
            bad_ends.append(members[-1])
    report("scan chains", all(lengths) and len(lengths) == chain_count,
           f"{len([length for length in lengths if length])} chains of {lengths}")
    report("scan coverage", chained == set(flops) - set(plain), f"{len(chained)} of {len(flops)} flops in chains")
    report("scan chain order", not misordered, f"each chain's falling-edge flops follow its rising-edge head" if not misordered
           else f"falling-edge flops at the head or after rising ones in chains {misordered}")
    report("scan chain ends", not bad_ends, "no chain ends on a synchronizer's first stage" if not bad_ends
           else f"chains end on {bad_ends}")

# routing layers
settings = pathlib.Path(args.settings).read_text()
signal = re.search(r"set signal_layers (\S+)", settings)
clock_layers = re.search(r"set clock_layers (\S+)", settings)
layer_order = ["li1", "met1", "met2", "met3", "met4", "met5"]
report("signal layers", signal is not None and signal.group(1) == "met1-met4",
       f"flow routes signals on {signal.group(1) if signal else None}")
report("clock layers", clock_layers is not None
       and layer_order.index(clock_layers.group(1).split("-")[1]) <= layer_order.index("met4"),
       f"flow routes clocks on {clock_layers.group(1) if clock_layers else None}")
report("signal wiring", not design.signal_layers & {"met5"},
       f"signal wires on {sorted(design.signal_layers) or 'no layer yet'}")
grid_layers = {layer for layer, _, shape in design.special_wires if shape != "DRCFILL"}
report("grid layers", {"met4", "met5"} <= grid_layers and grid_layers <= {"met1", "met4", "met5"},
       f"supply straps and rails on {sorted(grid_layers)}, via fill aside")

# A pending row must name an item that this run reports.
for name in sorted(set(pending) - seen):
    print(f"FAIL {name}: the pending list names an item that this check does not report", flush=True)
    failures.append(name)
if failures:
    print(f"{len(failures)} of the floorplan checks failed", flush=True)
elif seen:
    print(f"floorplan: every check passed but {len(seen)} open in the pending list", flush=True)
else:
    print("floorplan: every check passed", flush=True)
sys.exit(1 if failures else 0)
