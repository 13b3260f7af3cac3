#!/usr/bin/env python3
# Power by unit, cell class and register group

import argparse
import math
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="per-instance power table of a sign-off power run")
parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
parser.add_argument("--activity", help="activity of the same run, for the chip select rates of the SRAM ports")
parser.add_argument("--layout", default="", help="the run or layout, named in the table captions")
args = parser.parse_args()

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")

# register groups, matched against the whole instance name less the synthesis suffix ($_DFF...)
GROUPS = [
    ("desired-delay rows", r"u_circuit_table\.g_circuit\[\d+\]\.(desired_row|g_desired\[\d\]\.bits)\[\d+\]"),
    ("circuit lengths", r"u_circuit_table\.g_circuit\[\d+\]\.length_row\[\d+\]"),
    ("circuit control bits", r"u_circuit_table\.(enable|arrival_active|playout_active|restart_pending)\[\d+\]"),
    ("burst FIFO words", r"u_burst_fifo\.g_entry\[\d+\]\.(word|g_slice\[\d\]\.bits)\[\d+\]"),
    ("silence counts", r"u_arrival_pipeline\.(silence\[\d+\]|g_silence\[\d+\]\.count)\[\d+\]"),
    ("arrival queue", r"u_arrival_pipeline\.queue\[\d+\]\[\d+\]"),
    ("event counters", r"u_register_port\.counter\[\d+\]\[\d+\]"),
    ("write queue", r"u_payload_writer\.queue\[\d+\]\[\d+\]"),
    ("link and free queues", r"u_page_allocator\.(link_queue_data|link_queue_addr|free_queue)\[\d+\]\[\d+\]"),
    ("lane FIFO entries", r"g_lane\[\d+\]\.u_fifo\.entries\[\d+\]\[\d+\]"),
]
GROUP_PATTERNS = [(name, re.compile(rf"(?:{pattern})(?:\$\S*)?")) for name, pattern in GROUPS]
OTHER_REGISTERS = "other registers"

CLASSES = [
    ("macro", "SRAM macros"),
    ("every", "Registers clocked every cycle"),
    ("gated", "Registers behind a clock gate"),
    ("gate", "Clock gates"),
    ("tree", "Clock buffers, inverters and muxes"),
    ("logic", "Other logic"),
    ("physical", "Fill, tap and antenna cells"),
]
PHYSICAL_CELL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")
CLOCK_GATE_CELL = re.compile(r"__s?dlclkp_")
REGISTER_CLOCK_PINS = ("CLK", "CLK_N")
MACRO_CLOCK_PINS = ("clk0", "clk1")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
TOP_LEVEL = "(top level)"


def fail(message):
    print(f"power_breakdown: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


# power table

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path}: empty file")
    header = lines[0].split("\t")
    for column in COLUMNS:
        if column not in header:
            fail(f"{path}: missing column {column}")
    index = {column: header.index(column) for column in COLUMNS}
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected: '{line}'")
        name = fields[index["instance"]]
        cell = fields[index["cell"]]
        if not name or not cell or " " in name or " " in cell:
            fail(f"{path}:{number}: cannot read the instance or cell: '{line}'")
        if name in instances:
            fail(f"{path}:{number}: instance {name} is listed twice")
        power = {}
        for column in POWER_COLUMNS:
            try:
                power[column] = float(fields[index[column]])
            except ValueError:
                fail(f"{path}:{number}: {column} is not a number: '{fields[index[column]]}'")
            if not math.isfinite(power[column]):
                fail(f"{path}:{number}: {column} is {fields[index[column]]}")
        parts = power["internal_w"] + power["switching_w"] + power["leakage_w"]
        if abs(parts - power["total_w"]) > 1e-6 * abs(power["total_w"]) + 1e-15:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
        instances[name] = {"cell": cell, "power": power}
    if not instances:
        fail(f"{path}: no instances")
    return instances


# netlist

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b(.*);\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        parts = text[1:].split(None, 1)
        return parts[0] + (re.sub(r"\s+", "", parts[1]) if len(parts) > 1 else "")
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    start = re.search(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*?\)\s*;", text, re.S)
    if not start:
        fail(f"{path}: no module header")
    if len(re.findall(r"\bmodule\b", text)) != 1:
        fail(f"{path}: a flat netlist of one module is expected")
    body = text[start.end():]
    end = body.rfind("endmodule")
    if end < 0:
        fail(f"{path}: no endmodule")
    body = body[:end]

    cells = {}
    inputs = set()
    position = 0
    for statement in re.finditer(r"(?:\\\S+\s|[^;\\])+;", body):
        gap = body[position:statement.start()]
        if gap.strip():
            fail(f"{path}: cannot read '{gap.strip()[:80]}'")
        position = statement.end()
        source = statement.group(0)
        declaration = DECLARATION.match(source)
        if declaration:
            if declaration.group(1) == "input":
                names = re.sub(r"^\s*\[\s*\d+\s*:\s*\d+\s*\]", "", declaration.group(2))
                inputs.update(net_name(name) for name in names.split(","))
            continue
        if re.match(r"\s*assign\b", source):
            fail(f"{path}: assign statements are not followed: '{source.strip()[:80]}'")
        instance = INSTANCE.match(source)
        if not instance:
            fail(f"{path}: cannot read '{source.strip()[:80]}'")
        name = net_name(instance.group(2))
        if name in cells:
            fail(f"{path}: instance {name} is defined twice")
        pins = {}
        connections = instance.group(3)
        for pin in PIN.finditer(connections):
            pins[pin.group(1)] = net_name(pin.group(2))
        if PIN.sub("", connections).replace(",", "").strip():
            fail(f"{path}: cannot read the pins of {name}")
        cells[name] = {"cell": instance.group(1), "pins": pins}
    if body[position:].strip():
        fail(f"{path}: cannot read '{body[position:].strip()[:80]}'")
    return cells, inputs


progress(f"reading {args.instances}")
instances = read_instances(args.instances)
progress(f"{len(instances)} instances")
progress(f"reading {args.netlist}")
cells, inputs = read_netlist(args.netlist)
progress(f"{len(cells)} cells, {len(inputs)} inputs")

# match the two views of the layout
for name, cell in cells.items():
    if name not in instances and not PHYSICAL_CELL.search(cell["cell"]):
        fail(f"{name} ({cell['cell']}) of the netlist has no power")
for name, instance in instances.items():
    cell = cells.get(name)
    if cell is None:
        if PHYSICAL_CELL.search(instance["cell"]):
            continue
        fail(f"{name} ({instance['cell']}) of the power table is not in the netlist")
    if cell["cell"] != instance["cell"]:
        fail(f"{name} is a {instance['cell']} in the power table and a {cell['cell']} in the netlist")


# class each cell

driver = {}
for name, cell in cells.items():
    for pin, net in cell["pins"].items():
        if pin in OUTPUT_PINS and net:
            if net in driver:
                fail(f"net {net} is driven by {driver[net][0]} and by {name}")
            driver[net] = (name, pin)


def kind(name):
    cell = cells[name]
    pins = set(cell["pins"])
    if PHYSICAL_CELL.search(cell["cell"]):
        return "physical"
    if MACRO_CLOCK_PINS[0] in pins:
        return "macro"
    if CLOCK_GATE_CELL.search(cell["cell"]):
        return "gate"
    if pins & set(REGISTER_CLOCK_PINS):
        return "register"
    if pins in ({"A", "X"}, {"A", "Y"}):
        return "buffer"
    if pins == {"A0", "A1", "S", "X"}:
        return "mux"
    return "logic"


kinds = {name: kind(name) for name in cells}
tree_cells = set()
gated_nets = {}


# Walk back from a clock net through buffers, inverters and the data inputs of muxes, marking them as the tree.
# The result tells whether a clock gate's output is on the way.
def clock_inputs(source):
    pins = ("A",) if kinds[source] == "buffer" else ("A0", "A1")
    return [cells[source]["pins"][pin] for pin in pins if cells[source]["pins"].get(pin)]


def gated_clock(net, sink):
    stack = [(net, False)]
    open_nets = set()
    while stack:
        current, expanded = stack.pop()
        if current in gated_nets:
            continue
        if current in inputs:
            gated_nets[current] = False
            continue
        if current not in driver:
            fail(f"clock net {current} of {sink} has no driver")
        source = driver[current][0]
        if kinds[source] == "gate":
            gated_nets[current] = True
            continue
        if kinds[source] not in ("buffer", "mux"):
            fail(f"clock net {current} of {sink} is driven by {source} ({cells[source]['cell']}), "
                 f"which the trace does not pass")
        if expanded:
            gated_nets[current] = any(gated_nets[previous] for previous in clock_inputs(source))
            open_nets.discard(current)
            continue
        if current in open_nets:
            fail(f"clock net {current} of {sink} is on a loop")
        open_nets.add(current)
        tree_cells.add(source)
        stack.append((current, True))
        stack.extend((previous, False) for previous in clock_inputs(source))
    return gated_nets[net]


classes = {}
for name in sorted(cells):
    if kinds[name] == "register":
        clock_pins = [pin for pin in REGISTER_CLOCK_PINS if cells[name]["pins"].get(pin)]
        if not clock_pins:
            fail(f"register {name} has no clock net")
        gated = any(gated_clock(cells[name]["pins"][pin], f"{name}/{pin}") for pin in clock_pins)
        classes[name] = "gated" if gated else "every"
    elif kinds[name] in ("macro", "gate"):
        for pin in MACRO_CLOCK_PINS + ("CLK",):
            if cells[name]["pins"].get(pin):
                gated_clock(cells[name]["pins"][pin], f"{name}/{pin}")

# Buffers hung on the tree without clock pins behind them (dangling leaves, antenna loads) belong to it as well.
buffers_on = {}
for name, kind_name in kinds.items():
    if kind_name == "buffer" and cells[name]["pins"].get("A"):
        buffers_on.setdefault(cells[name]["pins"]["A"], []).append(name)
waiting = list(gated_nets)
while waiting:
    for name in buffers_on.get(waiting.pop(), []):
        if name not in tree_cells:
            tree_cells.add(name)
            output = cells[name]["pins"].get("X") or cells[name]["pins"].get("Y")
            if output:
                waiting.append(output)

for name in cells:
    if name in classes:
        continue
    if name in tree_cells:
        classes[name] = "tree"
    elif kinds[name] in ("macro", "gate", "physical"):
        classes[name] = kinds[name]
    else:
        classes[name] = "logic"
for name, instance in instances.items():
    if name not in cells:
        classes[name] = "physical"
for key, title in CLASSES:
    progress(f"{sum(1 for value in classes.values() if value == key)} cells: {title.lower()}")


# sums

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else TOP_LEVEL


def group_of(name):
    for group, pattern in GROUP_PATTERNS:
        if pattern.fullmatch(name):
            return group
    return OTHER_REGISTERS


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def table(caption, header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    print(f".. table:: {caption}{' (' + args.layout + ')' if args.layout else ''}")
    print()
    print(rule)
    print("   " + "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("   " + "  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def add(sums, key, power):
    entry = sums.setdefault(key, {"count": 0, **{column: 0.0 for column in POWER_COLUMNS}})
    entry["count"] += 1
    for column in POWER_COLUMNS:
        entry[column] += power[column]


by_class = {}
by_unit = {}
registers_by_unit = {}
registers_by_group = {}
for name, instance in instances.items():
    key = classes[name]
    unit = unit_of(name)
    add(by_class, key, instance["power"])
    add(by_unit, (unit, key), instance["power"])
    add(by_unit, (unit, "all"), instance["power"])
    if key in ("every", "gated"):
        add(registers_by_unit, (unit, key), instance["power"])
        add(registers_by_unit, (unit, "all"), instance["power"])
        group = group_of(name)
        add(registers_by_group, (unit, group, key), instance["power"])
        add(registers_by_group, (unit, group, "all"), instance["power"])
total = {column: sum(instance["power"][column] for instance in instances.values()) for column in POWER_COLUMNS}

print(f".. Generated by scripts/power_breakdown.py from {args.instances} and {args.netlist}.")
print()

# by cell class
rows = []
for key, title in CLASSES:
    entry = by_class.get(key, {"count": 0, **{column: 0.0 for column in POWER_COLUMNS}})
    rows.append([title, f"{entry['count']:,}"] + [milliwatts(entry[column]) for column in POWER_COLUMNS])
rows.append(["Total", f"{len(instances):,}"] + [milliwatts(total[column]) for column in POWER_COLUMNS])
table("Power by cell class", ["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows)
print("The SRAM macros' internal power is the charge of their clock pins. The fixed figure that the sign-off")
print("configuration adds for each macro comes on top and is not in these tables.")
print()

# by unit
units = sorted({unit for unit, _ in by_unit}, key=lambda unit: -by_unit[(unit, "all")]["total_w"])
keys = [key for key, _ in CLASSES if key != "physical"]
rows = []
for unit in units:
    row = [unit, f"{by_unit[(unit, 'all')]['count']:,}"]
    row += [milliwatts(by_unit[(unit, key)]["total_w"]) if (unit, key) in by_unit else "" for key in keys]
    rows.append(row + [milliwatts(by_unit[(unit, "all")]["total_w"])])
titles = {"macro": "Macros", "every": "Registers", "gated": "Gated registers", "gate": "Gates", "tree": "Clock tree",
          "logic": "Logic"}
table("Power (mW) by unit, the top-level instance", ["Unit", "Cells"] + [titles[key] for key in keys] + ["Total"], rows)
print(f"Cells without a hierarchical name (synthesized logic, and buffers added by the layout) are under {TOP_LEVEL}.")
print()

# registers by unit
register_units = sorted({unit for unit, _ in registers_by_unit},
                        key=lambda unit: -registers_by_unit[(unit, "all")]["total_w"])
rows = []
for unit in register_units:
    every = registers_by_unit.get((unit, "every"), {"count": 0, "total_w": 0.0})
    gated = registers_by_unit.get((unit, "gated"), {"count": 0, "total_w": 0.0})
    entry = registers_by_unit[(unit, "all")]
    rows.append([unit, f"{entry['count']:,}", f"{every['count']:,}", f"{gated['count']:,}",
                 milliwatts(every["total_w"]), milliwatts(gated["total_w"]), milliwatts(entry["total_w"]),
                 f"{entry['total_w'] / entry['count'] * 1e6:.2f}"])
count = sum(registers_by_unit[(unit, "all")]["count"] for unit in register_units)
every_count = sum(registers_by_unit.get((unit, "every"), {"count": 0})["count"] for unit in register_units)
power = sum(registers_by_unit[(unit, "all")]["total_w"] for unit in register_units)
every_power = sum(registers_by_unit.get((unit, "every"), {"total_w": 0.0})["total_w"] for unit in register_units)
rows.append(["Total", f"{count:,}", f"{every_count:,}", f"{count - every_count:,}", milliwatts(every_power),
             milliwatts(power - every_power), milliwatts(power), f"{power / count * 1e6:.2f}"])
table("Registers by unit", ["Unit", "Registers", "Every cycle", "Gated", "Every cycle (mW)", "Gated (mW)",
                            "Total (mW)", "Each (uW)"], rows)

# registers by group
rows = []
for unit in register_units:
    groups = sorted({group for group_unit, group, _ in registers_by_group if group_unit == unit},
                    key=lambda group: (group == OTHER_REGISTERS, -registers_by_group[(unit, group, "all")]["total_w"]))
    for group in groups:
        entry = registers_by_group[(unit, group, "all")]
        gated = registers_by_group.get((unit, group, "gated"), {"count": 0})
        rows.append([unit, group, f"{entry['count']:,}", f"{gated['count']:,}", milliwatts(entry["total_w"]),
                     f"{entry['total_w'] / entry['count'] * 1e6:.2f}"])
table("Registers by group", ["Unit", "Group", "Registers", "Gated", "Total (mW)", "Each (uW)"], rows)


# SRAM ports

def read_activity(path):
    duty = {}
    pattern = re.compile(r'set\s+"::so::activity\(([^)]+)\)"\s+\{(\S+)\s+(\S+)\}\s*')
    # Only the activity lines are read. The loop at the end applies them in the power run.
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.fullmatch(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            duty[match.group(1)] = float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: the duty is not a number: '{line}'")
    return duty


duty = read_activity(args.activity) if args.activity else {}
header = ["Instance", "Cell", "Clock pins (mW)", "Switching (mW)", "Leakage (mW)"]
if args.activity:
    header += ["Port 0 selected", "Port 1 selected", "Clock pins gated (mW)"]
rows = []
kept_total = 0.0
for name in sorted(name for name in instances if classes[name] == "macro"):
    power = instances[name]["power"]
    row = [name, instances[name]["cell"], milliwatts(power["internal_w"]), milliwatts(power["switching_w"]),
           milliwatts(power["leakage_w"])]
    if args.activity:
        selected = []
        for port in ("csb0", "csb1"):
            pin = f"{name}.{port}"
            if pin not in duty:
                fail(f"{args.activity}: no activity for {pin}")
            selected.append(1.0 - duty[pin])
        # The kit's views charge both clock pins the same energy per edge, so each pin holds half the figure.
        kept = power["internal_w"] * sum(selected) / 2
        kept_total += kept
        row += [f"{selected[0]:.1%}", f"{selected[1]:.1%}", milliwatts(kept)]
    rows.append(row)
table("SRAM macros", header, rows)
if args.activity:
    print(f"A port's chip select (csbN) is low in the listed share of cycles of {args.activity}. A clock gate that")
    print("opens exactly on the select keeps that share of the pin's charge, without the gate's own power:")
    print(f"{milliwatts(kept_total)} mW for the {len(rows)} macros together.")
    print()

progress(f"{milliwatts(total['total_w'])} mW in {len(instances)} instances")
