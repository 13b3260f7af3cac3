#!/usr/bin/env python3
# Scan shift simulation

import argparse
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
        flops = [entry for entry in reached if entry[0] == "flop"]
        ends = [entry for entry in reached if entry[0] == "port"]
        if len(flops) > 1:
            ending = f"forks into {len(flops)} scan inputs after {members[-1] if members else net}"
            break
        if flops and ends:
            ending = f"reaches {ends[0][1]} and a scan input after {members[-1] if members else net}"
            break
        if ends:
            if ends[0][1] != f"scan_out[{chain}]" or len(ends) > 1:
                ending = f"ends on {[entry[1] for entry in ends]}"
            inversion = ends[0][2]
            break
        if not flops:
            ending = f"stops after {members[-1] if members else net}"
            break
        _, inst, inversion = flops[0]
        if inst in seen:
            ending = f"loops back to {inst}"
            break
        seen.add(inst)
        cell, connections = instances[inst]
        source, parity = clock_source(connections.get("CLK", ""))
        members.append((inst, source, "fall" if parity else "rise"))
        net = connections.get("Q", "")
        if "Q_N" in connections and not scan_loads(net):
            net = connections["Q_N"]
            inversion = not inversion
    chains.append({"members": members, "inverted": inversion, "error": ending})

all_flops = {name for name, (cell, _) in instances.items() if kind(cell) == "scan_flop"}
chained = {member[0] for chain in chains for member in chain["members"]}
for index, chain in enumerate(chains):
    report(f"chain {index} trace", chain["error"] is None and chain["members"],
           f"{len(chain['members'])} flops" + (f", {chain['error']}" if chain["error"] else "")
           + (", inverted" if chain["inverted"] else ""))
    wrong_clock = [member for member in chain["members"] if member[1] != "core_clk"]
    report(f"chain {index} clock", not wrong_clock,
           "every flop on core_clk" if not wrong_clock else f"{len(wrong_clock)} flops not on core_clk, first {wrong_clock[0]}")
report("chain coverage", chained == all_flops, f"{len(chained)} of {len(all_flops)} scan flops in chains")
if failures:
    finish()


# Shift latency in half periods: scan_in changes a quarter period after a rising edge, a flop takes its input at the
# next edge of its own sense, and scan_out is sampled a quarter period before the next rising edge. A falling-edge flop at
# the head of a chain therefore shares a cycle with the rising-edge flop behind it.
def latency(members):
    time = 0.5
    for _, _, edge in members:
        parity = 1 if edge == "fall" else 0
        time = int(time) + 1
        if time % 2 != parity:
            time += 1
    return -(-(time - 1.5) // 2) if members else 0


with open(out / "chains.txt", "w") as table:
    for index, chain in enumerate(chains):
        chain["latency"] = int(latency(chain["members"]))
        falling = sum(1 for member in chain["members"] if member[2] == "fall")
        table.write(f"# chain {index}: {len(chain['members'])} flops, {falling} on the falling edge, "
                    f"latency {chain['latency']} cycles{', inverted' if chain['inverted'] else ''}\n")
        for member in chain["members"]:
            table.write(f"{index} {member[2]} {member[0]}\n")
        print(f"scan shift: chain {index}: {len(chain['members'])} flops ({falling} falling edge), "
              f"expect scan_out {chain['latency']} cycles after scan_in", flush=True)

# patterns, one a phase
cycles = max(chain["latency"] for chain in chains) + args.bits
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
    [str(pathlib.Path(model).resolve()) for model in args.models]
print(f"scan shift: simulating {2 * cycles} shift cycles at {args.period} ns, log in {log_file}", flush=True)
with open(log_file, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
log_text = log_file.read_text(errors="replace")
samples = {}
for match in re.finditer(r"^OUT (\d+) (\d+) ([01xzXZ]+)\s*$", log_text, re.M):
    samples[(int(match.group(1)), int(match.group(2)))] = match.group(3)[::-1]
finished = "SHIFT DONE" in log_text
report("simulation", result.returncode == 0 and finished and len(samples) == len(phases) * cycles,
       f"exit {result.returncode}, {len(samples)} of {len(phases) * cycles} samples"
       + ("" if finished else ", no end marker"))
if failures:
    print("\n".join(log_text.splitlines()[-20:]))
    finish()

# compare each chain with its pattern, delayed by the chain's latency
for phase, phase_name in enumerate(phases):
    for index, chain in enumerate(chains):
        delay = chain["latency"]
        wrong = []
        for cycle in range(delay, cycles):
            expected = str(patterns[phase][cycle - delay][index] ^ int(chain["inverted"]))
            seen = samples[(phase, cycle)][index]
            if seen != expected:
                wrong.append((cycle, expected, seen))
        checked = cycles - delay
        report(f"chain {index} {phase_name}", not wrong,
               f"{checked} bits arrive intact after {delay} cycles" if not wrong
               else f"{len(wrong)} of {checked} bits wrong, first at cycle {wrong[0][0]} "
                    f"(expected {wrong[0][1]}, saw {wrong[0][2]})")
finish()
