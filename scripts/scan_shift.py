#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import pathlib
import random
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
parser.add_argument("--models", nargs="*", default=[], help="macro simulation models")
parser.add_argument("--simulator", required=True, help="command that compiles and runs a testbench and its sources")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--top", default="butare_jbm")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
parser.add_argument("--bits", type=int, default=256, help="pattern bits checked on every chain")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
order_file = out / "chains.txt"
order_file.unlink(missing_ok=True)
failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def finish():
    print(f"scan shift {'FAIL' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)


# pin directions from LEF
outputs = {}
for lef in args.lef:
    current = None
    pin = None
    for line in pathlib.Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            current = words[1]
            outputs.setdefault(current, set())
        elif len(words) >= 2 and words[0] == "PIN" and current:
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and current and pin and words[1] == "OUTPUT":
            outputs[current].add(pin)

# netlist
print(f"scan shift: reading {args.netlist}", flush=True)
text = pathlib.Path(args.netlist).read_text()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(args.top), text, re.S)
if not module:
    report("netlist", False, f"no module {args.top}")
    finish()
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(statement):
    return token_pattern.findall(statement)


def join_names(tokens):
    # Fold a bit select into the name before it, so that scan_in [ 3 ] becomes scan_in[3].
    names = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word.startswith("\\"):
            word = word[1:]
        if tokens[index + 1:index + 2] == ["["] and tokens[index + 3:index + 4] == ["]"]:
            word = f"{word}[{tokens[index + 2]}]"
            index += 3
        names.append(word)
        index += 1
    return names


ports = {}
instances = {}
aliases = {}
for statement in module.group(1).split(";"):
    words = tokens_of(statement)
    if not words:
        continue
    if words[0] in ("input", "output", "inout"):
        width = None
        rest = words[1:]
        if rest[:1] == ["["]:
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name not in (",", "(", ")"):
                ports[name.lstrip("\\")] = (words[0], width)
    elif words[0] == "assign":
        names = join_names(words[1:])
        if len(names) == 3 and names[1] == "=":
            aliases[names[0]] = names[2]
    elif words[0] in ("wire", "reg", "supply0", "supply1"):
        continue
    elif len(words) > 2 and words[2] == "(":
        cell = words[0]
        name = words[1].lstrip("\\")
        connections = {}
        for match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", statement):
            net_words = join_names(tokens_of(match.group(2)))
            if len(net_words) == 1:
                connections[match.group(1)] = net_words[0]
        instances[name] = (cell, connections)
print(f"scan shift: {len(instances)} instances, {len(ports)} ports", flush=True)


def resolve(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


drivers = {}
loads = {}
for name, (cell, connections) in instances.items():
    for pin, net in connections.items():
        net = resolve(net)
        if pin in outputs.get(cell, ()):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
port_nets = {}
for alias, target in aliases.items():
    port_nets.setdefault(resolve(target), set()).add(alias)


def kind(cell):
    base = re.sub(r"^sky130_fd_sc_\w+?__", "", cell)
    base = re.sub(r"_\d+$", "", base)
    if re.fullmatch(r"(clk)?inv\w*|bufinv", base):
        return "inverter"
    if re.fullmatch(r"(clk)?buf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|buf\w*", base):
        return "buffer"
    if re.fullmatch(r"sdf\w+", base):
        return "scan_flop"
    if re.fullmatch(r"dl[xr][tb][np]", base):
        return "latch"
    if base == "mux2":
        return "mux"
    return base


def single_input(cell, connections):
    inputs = [pin for pin in connections if pin not in outputs.get(cell, ())]
    return connections[inputs[0]] if len(inputs) == 1 else None


def net_names(net):
    return {net} | port_nets.get(net, set())


def scan_loads(net, inverted=False, depth=0):
    # Follow the net through buffers and inverters to the scan inputs and ports that it reaches.
    found = []
    net = resolve(net)
    for name in net_names(net):
        if name.split("[")[0] == "scan_out" and ports.get("scan_out", ("",))[0] == "output":
            found.append(("port", name, inverted))
    for inst, pin in loads.get(net, []):
        cell, connections = instances[inst]
        role = kind(cell)
        if role == "scan_flop" and pin == "SCD":
            found.append(("flop", inst, inverted))
        elif role == "latch" and pin == "D":
            found.append(("latch", inst, inverted))
        elif role in ("buffer", "inverter") and depth < 32:
            for output_pin, output_net in connections.items():
                if output_pin in outputs.get(cell, ()):
                    found += scan_loads(output_net, inverted ^ (role == "inverter"), depth + 1)
    return found


def clock_source(net, depth=0):
    # Trace a clock pin back to its port in shift mode, counting inversions.
    net = resolve(net)
    for name in net_names(net):
        if name in ports:
            return name, 0
    if net in ports:
        return net, 0
    if net not in drivers or depth > 64:
        return f"undriven {net}", 0
    inst, _ = drivers[net]
    cell, connections = instances[inst]
    role = kind(cell)
    if role in ("buffer", "inverter"):
        source, parity = clock_source(single_input(cell, connections), depth + 1)
        return source, parity ^ (role == "inverter")
    if role == "mux":
        select, _ = clock_source(connections.get("S", ""), depth + 1)
        if select != "test_mode":
            return f"mux {inst} selected by {select}", 0
        return clock_source(connections["A1"], depth + 1)
    if "dlclkp" in cell:
        return clock_source(connections["CLK"], depth + 1)
    return f"cell {inst} ({cell})", 0


# chains from scan_in[i] to scan_out[i]
chains = []
for chain in range(args.chains):
    members = []
    inversion = False
    net = f"scan_in[{chain}]"
    seen = set()
    ending = None
    while True:
        reached = scan_loads(net, inversion)
        steps = [entry for entry in reached if entry[0] in ("flop", "latch")]
        ends = [entry for entry in reached if entry[0] == "port"]
        after = members[-1]["name"] if members else net
        if len(steps) > 1:
            ending = f"forks into {len(steps)} scan inputs after {after}"
            break
        if steps and ends:
            ending = f"reaches {ends[0][1]} and a scan input after {after}"
            break
        if ends:
            if ends[0][1] != f"scan_out[{chain}]" or len(ends) > 1:
                ending = f"ends on {[entry[1] for entry in ends]}"
            inversion = ends[0][2]
            break
        if not steps:
            ending = f"stops after {after}"
            break
        step, inst, inversion = steps[0]
        if inst in seen:
            ending = f"loops back to {inst}"
            break
        seen.add(inst)
        cell, connections = instances[inst]
        if step == "latch":
            # A latch with GATE_N is open while its gate net is low, one with GATE while it is high.
            active_low = "GATE_N" in connections
            source, parity = clock_source(connections.get("GATE_N" if active_low else "GATE", ""))
            members.append({"name": inst, "cell": cell, "role": "latch", "clock": source,
                            "sense": "low" if active_low != bool(parity) else "high"})
        else:
            source, parity = clock_source(connections.get("CLK", ""))
            members.append({"name": inst, "cell": cell, "role": "register", "clock": source,
                            "sense": "fall" if parity else "rise"})
        net = connections.get("Q", "")
        if "Q_N" in connections and not scan_loads(net):
            net = connections["Q_N"]
            inversion = not inversion
    registers = [member for member in members if member["role"] == "register"]
    chains.append({"members": members, "registers": registers, "latches": len(members) - len(registers),
                   "inverted": inversion, "error": ending})

# Each register is one shift position. A lockup latch must follow a register and close on that register's shift
# edge, and a rising-edge register that feeds a falling-edge one needs such a latch between them.
all_flops = {name for name, (cell, _) in instances.items() if kind(cell) == "scan_flop"}
chained = {member["name"] for chain in chains for member in chain["registers"]}
for index, chain in enumerate(chains):
    report(f"chain {index} trace", chain["error"] is None and chain["registers"],
           f"{len(chain['registers'])} registers, {chain['latches']} latches"
           + (f", {chain['error']}" if chain["error"] else "") + (", inverted" if chain["inverted"] else ""))
    wrong_clock = [member for member in chain["members"] if member["clock"] != "core_clk"]
    report(f"chain {index} clock", not wrong_clock,
           "every register and latch on core_clk" if not wrong_clock
           else f"{len(wrong_clock)} not on core_clk, first {wrong_clock[0]['name']} on {wrong_clock[0]['clock']}")
    faults = []
    members = chain["members"]
    for position, member in enumerate(members):
        feeder = members[position - 1] if position else None
        if member["role"] == "latch":
            if feeder is None or feeder["role"] != "register":
                faults.append(f"latch {member['name']} follows {feeder['name'] if feeder else 'scan_in'}, not a register")
            elif member["sense"] != ("low" if feeder["sense"] == "rise" else "high"):
                faults.append(f"latch {member['name']} is open while core_clk is {member['sense']}, "
                              f"so it does not hold across the {feeder['sense']} edge of {feeder['name']}")
        elif feeder is not None and feeder["role"] == "register" and feeder["sense"] == "rise" \
                and member["sense"] == "fall":
            faults.append(f"rising-edge {feeder['name']} feeds falling-edge {member['name']} with no lockup latch")
    if chain["latches"] or faults:
        report(f"chain {index} lockup", not faults,
               f"{chain['latches']} lockup latches, each holding across its feeder's edge" if not faults
               else f"{len(faults)} faults, first: {faults[0]}")
report("chain coverage", chained == all_flops, f"{len(chained)} of {len(all_flops)} scan flops in chains")

# A lockup fault is left for the simulation to show, since the chain still shifts.
if any(not name.endswith(" lockup") for name in failures):
    finish()

for index, chain in enumerate(chains):
    chain["expected"] = len(chain["registers"])
    falling = sum(1 for member in chain["registers"] if member["sense"] == "fall")
    print(f"scan shift: chain {index}: {len(chain['registers'])} registers ({falling} falling edge), "
          f"{chain['latches']} latches, expect scan_out {chain['expected']} cycles after scan_in", flush=True)

# Give each lockup latch cell a delay, since in zero delay the falling-edge register behind it can take the latch's
# new value on the very edge that opens it.
latch_cells = sorted({member["cell"] for chain in chains for member in chain["members"] if member["role"] == "latch"})
latch_models = []
for cell in latch_cells:
    match = re.fullmatch(r"(sky130_fd_sc_\w+?__dlxt)([np])(_\d+)", cell)
    if not match:
        report("latch model", False, f"no delay model for {cell}")
        finish()
    gate = "GATE_N" if match.group(2) == "n" else "GATE"
    latch_models += [
        f"module {cell} (Q, D, {gate});",
        "    output wire Q;",
        "    input wire D;",
        f"    input wire {gate};",
        "",
        "    // D is taken 50 ps late, as the feeding register's clock-to-Q would give it, because the kit's registers",
        "    // switch in zero delay on the same edge that closes the latch.",
        "    wire late_d;",
        "    reg held;",
        "    assign #0.05 late_d = D;",
        f"    always @({gate} or late_d)",
        f"        if ({'!' if gate == 'GATE_N' else ''}{gate})",
        "            held = late_d;",
        "    assign #0.1 Q = held;",
        "",
        "endmodule",
        "",
    ]
latch_file = out / "lockup_latches.v"
latch_file.unlink(missing_ok=True)
if latch_models:
    latch_file.write_text("`timescale 1ns/1ps\n\n" + "\n".join(latch_models))
    print(f"scan shift: delay models of {', '.join(latch_cells)} in {latch_file}", flush=True)

# patterns, one a phase
cycles = max(chain["expected"] for chain in chains) + 2 + args.bits
generator = random.Random(args.seed)
phases = ["rx_rst_n high", "rx_rst_n low"]
patterns = [[[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)] for _ in phases]
with open(out / "pattern.mem", "w") as memory:
    for rows in patterns:
        for row in rows:
            memory.write("".join(str(bit) for bit in reversed(row)) + "\n")

# testbench
half = args.period / 2
quarter = args.period / 4
inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
declarations = []
connections = []
for name, (direction, width) in ports.items():
    vector = f"[{width[0]}:{width[1]}] " if width else ""
    declarations.append(f"    {'logic' if direction == 'input' else 'wire'} {vector}{name};")
    connections.append(f"        .{name} ({name})")
held_low = [name for name in inputs if name not in ("core_clk", "core_rst_n", "rx_rst_n", "test_mode", "scan_en", "scan_in")
            and not name.startswith("rx_lclk")]
lane_clocks = [name for name in inputs if name.startswith("rx_lclk")]
bench = [
    "`timescale 1ns/1ps",
    "",
    "module scan_shift_tb;",
    "",
    *declarations,
    "",
    f"    logic [{args.chains - 1}:0] pattern [{len(phases) * cycles}];",
    "",
    f"    {args.top} dut (",
    ",\n".join(connections),
    "    );",
    "",
    "    // shift clock",
    "    initial core_clk = 1'b0;",
    f"    always #{half} core_clk = ~core_clk;",
    "",
    "    // Run the lane clocks at their own rate, so that a clock mux that passes them shows up as a broken chain.",
    *[f"    initial {name} = 1'b0;\n    always #{8.0 + lane} {name} = ~{name};" for lane, name in enumerate(lane_clocks)],
    "",
    "    initial begin",
    f"        $readmemb(\"{out / 'pattern.mem'}\", pattern);",
    *[f"        {name} = '0;" for name in held_low],
    "        test_mode = 1'b1;",
    "        scan_en = 1'b1;",
    "        core_rst_n = 1'b1;",
    "        rx_rst_n = 1'b1;",
    "        scan_in = '0;",
    f"        for (int phase = 0; phase < {len(phases)}; phase++) begin",
    "            rx_rst_n = phase == 0;",
    "            $display(\"PHASE %0d\", phase);",
    f"            for (int cycle = 0; cycle < {cycles}; cycle++) begin",
    "                @(posedge core_clk);",
    f"                #{quarter} scan_in = pattern[phase * {cycles} + cycle];",
    f"                #{half} $display(\"OUT %0d %0d %b\", phase, cycle, scan_out);",
    "            end",
    "        end",
    "        $display(\"SHIFT DONE\");",
    "        $finish;",
    "    end",
    "",
    "endmodule",
]
bench_file = out / "scan_shift_tb.sv"
bench_file.write_text("\n".join(bench) + "\n")

# simulation
log_file = out / "simulation.log"
command = shlex.split(args.simulator) + [str(bench_file), str(pathlib.Path(args.netlist).resolve())] + \
    [str(pathlib.Path(model).resolve()) for model in args.models] + ([str(latch_file)] if latch_models else [])
print(f"scan shift: simulating {2 * cycles} shift cycles at {args.period} ns, log in {log_file}", flush=True)
with open(log_file, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
log_text = log_file.read_text(errors="replace")
samples = {}
for match in re.finditer(r"^OUT (\d+) (\d+) ([01xzXZ]+)\s*$", log_text, re.M):
    samples[(int(match.group(1)), int(match.group(2)))] = match.group(3)[::-1]
finished = "SHIFT DONE" in log_text
simulated = result.returncode == 0 and finished and len(samples) == len(phases) * cycles
report("simulation", simulated, f"exit {result.returncode}, {len(samples)} of {len(phases) * cycles} samples"
       + ("" if finished else ", no end marker"))
if not simulated:
    print("\n".join(log_text.splitlines()[-20:]))
    finish()

# Compare each chain with its pattern, delayed by the chain's register count, and find the delay that it shows.
def wrong_bits(phase, index, delay):
    inverted = int(chains[index]["inverted"])
    return [(cycle, str(patterns[phase][cycle - delay][index] ^ inverted), samples[(phase, cycle)][index])
            for cycle in range(delay, cycles)
            if samples[(phase, cycle)][index] != str(patterns[phase][cycle - delay][index] ^ inverted)]


for phase, phase_name in enumerate(phases):
    for index, chain in enumerate(chains):
        delay = chain["expected"]
        wrong = wrong_bits(phase, index, delay)
        measured = [other for other in range(max(0, delay - 2), delay + 3) if not wrong_bits(phase, index, other)]
        chain.setdefault("measured", []).append(str(measured[0]) if measured else "none")
        checked = cycles - delay
        report(f"chain {index} {phase_name}", not wrong,
               f"{checked} bits arrive intact after {delay} cycles" if not wrong
               else f"{len(wrong)} of {checked} bits wrong after {delay} cycles, first at cycle {wrong[0][0]} "
                    f"(expected {wrong[0][1]}, saw {wrong[0][2]}), "
                    + (f"the pattern arrives after {measured[0]} cycles" if measured
                       else f"no delay from {max(0, delay - 2)} to {delay + 2} cycles matches"))

# per chain: registers, latches, expected and measured latency
for index, chain in enumerate(chains):
    measured = " and ".join(f"{delay} ({name})" for delay, name in zip(chain["measured"], phases))
    print(f"scan shift: chain {index}: {len(chain['registers'])} registers, {chain['latches']} latches, "
          f"expected {chain['expected']} cycles, measured {measured}", flush=True)

# Hand the chain order on only from a passing run.
if not failures:
    lines = [
        f"# Scan chains of {args.top}, netlist sha256 {hashlib.sha256(pathlib.Path(args.netlist).read_bytes()).hexdigest()}",
        "# Shift runs on core_clk with test_mode and scan_en at 1, and scan_in changes after the rising edge.",
        "# A chain line gives its index, scan input, scan output and length in registers, which is also its shift",
        "# latency in cycles. Each register follows with its position from scan_in, the edge that it shifts on and its",
        "# instance. A lockup line names a latch between two registers and the core_clk level at which it is open.",
        "# It takes no shift position.",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {len(chain['registers'])}"
                     + (" inverted" if chain["inverted"] else ""))
        position = 0
        for member in chain["members"]:
            if member["role"] == "latch":
                lines.append(f"lockup {member['sense']} {member['name']}")
            else:
                position += 1
                lines.append(f"{position} {member['sense']} {member['name']}")
    order_file.write_text("\n".join(lines) + "\n")
    print(f"scan shift: chain order in {order_file}", flush=True)
finish()
