#!/usr/bin/env python3
# Fan-in cones of the changed registers

import argparse
import pathlib
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--layout-netlist", required=True, help="netlist of the routed database")
parser.add_argument("--old-netlist", help="synthesized netlist of the release, for the simulation cross-check")
parser.add_argument("--registers", required=True, help="list of changed and new registers")
parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty files")
parser.add_argument("--top", default="butare_jbm")
parser.add_argument("--prefix", default="eco1_")
parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the cross-check")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--cones", required=True, help="cone file for the netlist edit")
parser.add_argument("--report", required=True, help="reStructuredText report")
parser.add_argument("--differences", help="list of the points that the cross-check finds changed, written before it compares")
args = parser.parse_args()


def fail(message):
    print(f"FAIL cones: {message}", flush=True)
    sys.exit(1)


# Liberty: pin directions, output functions and the sequential cells
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


cells = {}
for liberty in args.liberty:
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    for line in pathlib.Path(liberty).read_text().splitlines():
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match and depth <= 1:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            cell_depth = depth
        elif cell and re.match(r"(ff|latch|statetable)\s*\(", stripped):
            cell.sequential = True
        else:
            match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if cell and match and pin is None:
                pin = match.group(2)
                pin_depth = depth
            elif cell and pin:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match:
                    if match.group(1) == "input":
                        cell.inputs.append(pin)
                    else:
                        cell.outputs.setdefault(pin, None)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None
print(f"cones: {len(cells)} Liberty cells", flush=True)


# Netlists: instances with their pin nets, bus pins split into bits
class Netlist:
    def __init__(self, path):
        print(f"cones: reading {path}", flush=True)
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(args.top), text, re.S)
        if not module:
            fail(f"no module {args.top} in {path}")
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for statement in module.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                names = [word.strip(",") for word in words[1:] if not word.startswith("[")]
                for name in names:
                    if not name:
                        continue
                    bits = [f"{name}[{bit}]" for bit in range(int(width.group(2)), int(width.group(1)) + 1)] if width else [name]
                    (self.inputs if words[0] == "input" else self.outputs).update(bits)
                continue
            if words[0] in ("wire", "reg", "module") or words[0].startswith("("):
                continue
            if words[0] == "assign":
                fail(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
                nets = self.split_nets(value)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            if not pins and master not in cells:
                continue
            self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            library = cells.get(master)
            if library is None:
                fail(f"{path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin.split("[")[0] in library.outputs:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def split_nets(value):
        value = value.strip()
        if value.startswith("{"):
            parts = [part.strip() for part in value.strip("{}").split(",")]
        else:
            parts = [value]
        nets = []
        for part in parts:
            if not part:
                nets.append(None)
                continue
            if re.match(r"\d+'[bh]", part):
                fail(f"constant {part} on a pin is not read")
            if part.startswith("\\"):
                part = part[1:]
            else:
                part = re.sub(r"\s+", "", part)
            nets.append(part.strip())
        return nets

    def is_register(self, name):
        return cells[self.instances[name][0]].sequential

    def register_by_output(self, net):
        driver = self.driver.get(net)
        if driver and self.is_register(driver[0]):
            return driver[0]
        return None


def base_name(name):
    return name.split("$")[0]


new = Netlist(args.netlist)
layout = Netlist(args.layout_netlist)
layout_registers = {base_name(name): name for name in layout.instances if layout.is_register(name)}
layout_macros = {name for name, (master, _) in layout.instances.items() if not master.startswith("sky130_fd_sc_hd__")}

# data pins of a register: those that are neither clock, reset, set nor scan pins
def data_pins(master):
    return [pin for pin in cells[master].inputs if pin in ("D", "DE")]


# changed and new registers, and changed macro pins, by their names in the new netlist
targets = []
new_registers = []
undecided = None
for line in pathlib.Path(args.registers).read_text().splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "undecided":
        undecided = int(words[1])
        continue
    kind, name = words[0], words[1]
    pin = words[2] if len(words) > 2 else None
    if kind == "point":
        # a point named INSTANCE.PIN or a port
        if name in new.outputs:
            fail(f"output port {name} changes, which the netlist edit does not take")
        instance, _, pin = name.rpartition(".")
        kind, name = "pin", instance
    if kind == "changed":
        match = [instance for instance in new.instances if base_name(instance) == base_name(name) and new.is_register(instance)]
    elif kind == "new":
        register = new.register_by_output(name)
        match = [register] if register else []
    elif kind == "pin":
        match = [name] if name in new.instances and pin in cells[new.instances[name][0]].inputs + [
            bit for bit in new.instances[name][1] if bit.split("[")[0] in cells[new.instances[name][0]].inputs] else []
    else:
        fail(f"unknown kind {kind} in {args.registers}")
    if len(match) != 1:
        fail(f"{kind} point {name} {pin or ''} matches {len(match)} cells of the new netlist")
    if kind == "pin":
        if name not in layout.instances:
            fail(f"cell {name} of changed pin {pin} is not in the layout")
        targets.append((kind, name, [pin]))
        continue
    targets.append((kind, match[0], data_pins(new.instances[match[0]][0])))
    if kind == "new":
        if base_name(match[0]) in layout_registers:
            fail(f"new register {match[0]} is already in the layout")
        new_registers.append(match[0])
    elif base_name(match[0]) not in layout_registers:
        fail(f"changed register {match[0]} is not in the layout")
print(f"cones: {len(targets)} points, {len(new_registers)} of them new registers", flush=True)
from_check = {kind: sum(1 for entry in targets if entry[0] == kind) for kind in ("changed", "new", "pin")}
if not targets:
    fail("nothing to patch")


# Cross-check by random simulation: a register whose data function is the same in both netlists, with register outputs,
# ports and macro outputs as free inputs, is unchanged. Functions are evaluated on words of random bits.
def expression(function):
    text = function.replace("!", " ~ ").replace("'", " ~ ")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text.strip())
    text = text.replace("+", "|").replace("*", "&")
    return compile(text, function, "eval")


compiled = {}

# Patterns come in blocks whose bits are ones with a chance of 1/2, 1/8, 7/8, 1/32 and 31/32, so that long carries
# and wide gates, which plain random bits seldom open, are exercised too.
DENSITIES = [(1, "and"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]


def biased_word():
    word = 0
    for block, (depth, join) in enumerate(DENSITIES):
        bits = random.getrandbits(args.patterns)
        for _ in range(depth - 1):
            other = random.getrandbits(args.patterns)
            bits = bits & other if join == "and" else bits | other
        word |= bits << (block * args.patterns)
    return word



def evaluate(netlist, net, values, mask, random_source):
    stack = [net]
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_register(driver[0]) or not netlist.instances[driver[0]][0].startswith("sky130_fd_sc_hd__"):
            key = edge_key(netlist, net, driver)
            if key not in random_source:
                random_source[key] = biased_word()
            values[net] = random_source[key]
            stack.pop()
            continue
        name, pin = driver
        master, pins = netlist.instances[name]
        missing = [pins[input_pin] for input_pin in cells[master].inputs if pins.get(input_pin) and pins[input_pin] not in values]
        if missing:
            stack.extend(missing)
            continue
        function = cells[master].outputs.get(pin)
        if function is None:
            fail(f"cell {master} has no function on {pin}")
        if (master, pin) not in compiled:
            compiled[(master, pin)] = expression(function)
        scope = {input_pin: values[pins[input_pin]] if pins.get(input_pin) else 0 for input_pin in cells[master].inputs}
        values[net] = eval(compiled[(master, pin)], {}, scope) & mask
        stack.pop()
    return values[net]


def edge_key(netlist, net, driver):
    if driver is None:
        return f"port {net}"
    name, pin = driver
    if netlist.is_register(name):
        return f"register {base_name(name)} {pin}"
    return f"macro {name} {pin}"


# Compare points: every input pin of a register, clock gate or macro, by instance name without the register's suffix,
# and every output port.
def compare_points(netlist):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not (cells[master].sequential or not master.startswith("sky130_fd_sc_hd__")):
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] not in cells[master].outputs and pin not in ("SCD", "SCE") and net:
                points[f"{base_name(name)}/{pin}"] = net
    for port in netlist.outputs:
        if port in netlist.loads or port in netlist.driver:
            points[port] = port
    return points


checked = None
if args.old_netlist:
    old = Netlist(args.old_netlist)
    random.seed(args.seed)
    patterns = args.patterns * len(DENSITIES)
    mask = (1 << patterns) - 1
    source = {}
    old_values = {}
    new_values = {}
    old_points = compare_points(old)
    new_points = compare_points(new)
    differ = set()
    for point in sorted(set(old_points) & set(new_points)):
        if evaluate(old, old_points[point], old_values, mask, source) != evaluate(new, new_points[point], new_values, mask, source):
            differ.add(point)
    checked = len(set(old_points) & set(new_points))
    if args.differences:
        lines = []
        for point in sorted(differ):
            name, _, pin = point.rpartition("/")
            register = next((instance for instance in new.instances if base_name(instance) == name and new.is_register(instance)), None)
            lines.append(f"changed {register}" if register and pin == "D" else f"pin {name} {pin}")
        old_registers = {base_name(name) for name in old.instances if old.is_register(name)}
        for name in sorted(new.instances):
            if new.is_register(name) and base_name(name) not in old_registers:
                lines += [f"new {net}" for pin, net in new.instances[name][1].items() if pin in cells[new.instances[name][0]].outputs]
        pathlib.Path(args.differences).write_text("\n".join(lines) + "\n")
    new_names = {base_name(register) for register in new_registers}
    unpaired = sorted(point for point in set(old_points) ^ set(new_points) if point.split("/")[0] not in new_names)
    if unpaired:
        fail(f"compare points in one netlist only: {unpaired[:10]}")
    listed = {f"{base_name(target)}/{pin}" for kind, target, pins in targets if kind != "new" for pin in pins}
    print(f"cones: cross-check of {checked} compare points on {patterns} random patterns, {len(differ)} differ", flush=True)
    if listed - differ:
        fail(f"the simulation finds these listed points unchanged: {sorted(listed - differ)}")

    # The check may leave points undecided: patch those that the simulation finds changed as well.
    simulated = sorted(differ - listed)
    for point in simulated:
        name, _, pin = point.rpartition("/")
        register = next((instance for instance in new.instances if base_name(instance) == name and new.is_register(instance)), None)
        if register and pin in data_pins(new.instances[register][0]):
            targets.append(("changed", register, [pin]))
        elif name in layout.instances:
            targets.append(("pin", name, [pin]))
        else:
            fail(f"changed point {point} is neither register data nor a pin of a layout cell")
    print(f"cones: {len(simulated)} changed points that only the simulation finds: {simulated}", flush=True)

# The check lists its points in the order in which it decides them, which varies from run to run with what it leaves
# undecided: take the points by name, so that the cells are created, named and placed in the same order every time.
targets.sort(key=lambda entry: (entry[1], tuple(entry[2]), entry[0]))
new_registers.sort()

# Walk back from each register's data pin through combinational cells, to registers, ports and macro outputs.
def cone_of(netlist, register, data_pins):
    master, pins = netlist.instances[register]
    cone = []
    seen = set()
    pending = [pins[pin] for pin in data_pins if pins.get(pin)]
    while pending:
        net = pending.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in seen:
            continue
        name = driver[0]
        if netlist.is_register(name) or not netlist.instances[name][0].startswith("sky130_fd_sc_hd__"):
            continue
        seen.add(name)
        cone.append(name)
        for pin in cells[netlist.instances[name][0]].inputs:
            if netlist.instances[name][1].get(pin):
                pending.append(netlist.instances[name][1][pin])
    return cone


cones = {}
union = []
for kind, target, pins in targets:
    cone = cone_of(new, target, pins)
    cones[(target, tuple(pins))] = cone
    for name in cone:
        if name not in union:
            union.append(name)
registers = {target for kind, target, pins in targets if kind != "pin"}
estimate = len(union) + len(registers)
print(f"cones: {len(union)} cells in the cones of {len(targets)} points, estimate {estimate} cells with {len(registers)} registers",
      flush=True)


# Name the layout's object for each net at the cones' edge.
def edge_of(net):
    if net in new.inputs:
        return f"port {net}"
    driver = new.driver.get(net)
    if driver is None:
        fail(f"net {net} at the cones' edge has no driver")
    name, pin = driver
    if name in new_registers:
        return f"new {name} {pin}"
    if new.is_register(name):
        layout_name = layout_registers.get(base_name(name))
        if layout_name is None:
            fail(f"register {name} at the cones' edge is not in the layout")
        if pin not in layout.instances[layout_name][1]:
            fail(f"layout register {layout_name} has no pin {pin}")
        return f"register {layout_name} {pin}"
    if name in layout_macros:
        return f"macro {name} {pin}"
    fail(f"net {net} at the cones' edge comes from {name}, which the layout lacks")


def cell_name(name):
    return args.prefix + re.sub(r"\W+", "_", name).strip("_")


def net_name(net):
    return args.prefix + "net_" + re.sub(r"\W+", "_", net).strip("_")


# Reuse what the layout already has: a cone cell whose type, without its drive, and inputs match a layout cell, with
# buffers and delay cells seen through on both sides, is taken from the layout and not created.
buffer_like = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")


def layout_root(net):
    while True:
        driver = layout.driver.get(net)
        if not driver or not buffer_like.search(layout.instances[driver[0]][0]):
            return net
        net = layout.instances[driver[0]][1].get("A")


def cell_key(master, inputs):
    return (re.sub(r"_\d+$", "", master), tuple(sorted(inputs)))


layout_cells = {}
for name, (master, pins) in layout.instances.items():
    library = cells.get(master)
    if not library or library.sequential or not master.startswith("sky130_fd_sc_hd__") or buffer_like.search(master):
        continue
    outputs = [net for pin, net in pins.items() if pin in library.outputs and net]
    if len(outputs) != 1 or not library.inputs:
        continue
    key = cell_key(master, [(pin, layout_root(pins[pin])) for pin in library.inputs if pins.get(pin)])
    layout_cells.setdefault(key, outputs[0])

in_cones = set(union)
resolved = {}


def resolve(net):
    # ("edge", net) at the cones' edge, ("layout", net) for a layout net that serves, ("new", net) for one to create
    if net in resolved:
        return resolved[net]
    driver = new.driver.get(net)
    if driver is None or driver[0] not in in_cones:
        result = ("edge", net)
    else:
        master, pins = new.instances[driver[0]]
        inputs = []
        for pin in cells[master].inputs:
            if pins.get(pin):
                kind, source = resolve(pins[pin])
                if kind == "edge":
                    source = edge_layout_net(source)
                    kind = "layout" if source else "new"
                inputs.append((pin, kind, source))
        result = ("new", net)
        if all(kind == "layout" for pin, kind, source in inputs):
            roots = [(pin, layout_root(source)) for pin, kind, source in inputs]
            if buffer_like.search(master) and len(inputs) == 1:
                result = ("layout", inputs[0][2])
            elif cell_key(master, roots) in layout_cells:
                result = ("layout", layout_cells[cell_key(master, roots)])
    resolved[net] = result
    return result


# the layout net of a net at the cones' edge, or None for the output of a new register
def edge_layout_net(net):
    if net in new.inputs:
        return net
    name, pin = new.driver[net]
    if name in new_registers:
        return None
    if new.is_register(name):
        return layout.instances[layout_registers[base_name(name)]][1].get(pin)
    return layout.instances[name][1].get(pin)


# Keep the cells that the targets need and the layout lacks.
created = []
pending = [new.instances[target][1][pin] for kind, target, pins in targets for pin in pins]
while pending:
    net = pending.pop()
    kind, source = resolve(net)
    if kind != "new":
        continue
    name = new.driver[net][0]
    if name in created:
        continue
    created.append(name)
    master, pins = new.instances[name]
    pending += [pins[pin] for pin in cells[master].inputs if pins.get(pin)]
reused = len({source for net, (kind, source) in resolved.items() if kind == "layout" and new.driver.get(net, ("",))[0] in in_cones})
print(f"cones: {len(created)} cells to create, {reused} layout nets reused", flush=True)


def source_of(net):
    kind, source = resolve(net)
    if kind == "edge":
        return edge_of(net)
    if kind == "layout":
        return f"layout {source}"
    return f"net {net_name(net)}"


lines = []

# New registers take their clock, reset and set from a register of the layout on the same net, preferring one of
# the same unit, and their data from the cone.
for name in new_registers:
    master, pins = new.instances[name]
    lines.append(f"register {name} {master}")
    unit = name.rsplit(".", 1)[0]
    for pin, net in pins.items():
        if pin in data_pins(master):
            continue
        if pin in cells[master].outputs:
            lines.append(f"output {name} {pin} {net}")
            continue
        siblings = []
        for load, load_pin in new.loads.get(net, []):
            layout_name = layout_registers.get(base_name(load))
            if load != name and layout_name and new.is_register(load):
                siblings.append((-len(base_name(load)) if base_name(load).startswith(unit) else 0, layout_name, load_pin))
        if not siblings:
            fail(f"no layout register shares net {net} with {name}/{pin}")
        siblings.sort(key=lambda entry: (entry[0], entry[1]))
        lines.append(f"sibling {name} {pin} {siblings[0][1]} {siblings[0][2]}")

for name in created:
    master, pins = new.instances[name]
    lines.append(f"cell {cell_name(name)} {master}")
for name in created:
    master, pins = new.instances[name]
    for pin, net in pins.items():
        if net is None:
            continue
        if pin in cells[master].outputs:
            lines.append(f"connect {cell_name(name)} {pin} net {net_name(net)}")
        else:
            lines.append(f"connect {cell_name(name)} {pin} {source_of(net)}")
for kind, target, target_pins in targets:
    master, pins = new.instances[target]
    for pin in target_pins:
        net = pins[pin]
        source = source_of(net)
        if kind == "changed":
            layout_name = layout_registers[base_name(target)]
        else:
            layout_name = target
        lines.append(f"data {kind} {layout_name} {pin} {source}")
pathlib.Path(args.cones).write_text("\n".join(lines) + "\n")
print(f"cones: wrote {args.cones}", flush=True)


# report
rows = [("Register or pin", "Kind", "Cone cells")]
for kind, target, pins in targets:
    name = base_name(target) if kind != "pin" else f"{target}/{pins[0]}"
    rows.append((name, kind, str(len(cones[(target, tuple(pins))]))))
width = [max(len(row[column]) for row in rows) for column in range(3)]
rule = "  ".join("=" * size for size in width)
table = [rule, "  ".join(value.ljust(size) for value, size in zip(rows[0], width)), rule]
table += ["  ".join(value.ljust(size) for value, size in zip(row, width)) for row in rows[1:]]
table.append(rule)
masters = {}
for name in union:
    masters[new.instances[name][0]] = masters.get(new.instances[name][0], 0) + 1
text = [
    "Changed registers of ECO 1",
    "==========================",
    "",
    "The equivalence check of the release's synthesized netlist against the patched RTL, register by register,",
    f"names {from_check['changed']} registers whose next state changes, {from_check['new']} new ones and",
    f"{from_check['pin']} macro pins whose signal changes"
    + (f", and leaves {undecided} compare points undecided." if undecided else "."),
    f"With the points that the simulation below adds, {len(registers) - len(new_registers)} registers and",
    f"{len(targets) - len(registers)} macro pins change.",
    f"Their fan-in cones in the new netlist hold {len(union)} cells, shared cells counted once, so the patch's",
    f"synthesized estimate is {estimate} cells with the {len(registers)} registers. Of the cone cells, {len(created)} are",
    "created, and the rest drive the same function from the same inputs as a cell of the layout, which serves instead.",
    "",
]
if checked is not None:
    text += [f"A random simulation of {patterns} patterns over all {checked} compare points of the release's and the",
             "new synthesized netlists (register, clock gate and macro inputs, output ports) confirms every listed point",
             f"and finds {len(simulated)} more among those that the check left undecided, which are patched as well:"
             + ("" if simulated else " none."), ""]
    text += [f"- {point}" for point in simulated] + ([""] if simulated else [])
text += table + ["", "Cells of the cones by type:", ""]
text += [f"- {master}: {count}" for master, count in sorted(masters.items())]
pathlib.Path(args.report).write_text("\n".join(text) + "\n")
print(f"cones: PASS, estimate {estimate} cells", flush=True)
