#!/usr/bin/env python3
# Timing views in a wrapper against flat timing

import argparse
import math
import pathlib
import re
import sys

GROUPS = [
    ("lane inputs", r"rx_(data\d|ctl\d)"),
    ("east inputs", r"pl_(frame|req|circuit)"),
    ("east outputs", r"pl_(valid|data|underrun)"),
    ("north inputs", r"cfg_(req|write|addr|wdata)"),
    ("north outputs", r"cfg_(ack|rdata)"),
    ("scan inputs", r"scan_in"),
    ("scan outputs", r"scan_out"),
    ("resets", r"(core|rx)_rst_n"),
]

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def number(text):
    return math.inf if text in ("INF", "inf") else float(text)


def read_figures(path):
    means = {}
    ports = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["mean_arrival"]:
            means[words[1]] = float(words[2])
        elif words[:1] == ["clock"]:
            means.setdefault("clock ports", []).append(words[1])
        elif words[:1] == ["port"]:
            ports[words[1]] = [number(word) for word in words[2:]]
        elif words:
            raise SystemExit(f"{path}: unread line: {line}")
    return means, ports


def ports_of(netlist):
    """Ports of the netlist's top module in header order, with their declarations."""
    header = []
    declarations = {}
    with open(netlist) as handle:
        text = ""
        for line in handle:
            if re.match(r"\s*(wire|sky130_|\w+\s+\\?\S+\s*\()", line) and declarations:
                break
            text += line
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
    module = re.search(r"module\s+(\w+)\s*\(([^)]*)\)", text, re.S)
    if not module:
        raise SystemExit(f"{netlist}: no module header")
    header = [name.strip() for name in module.group(2).split(",")]
    missing = [name for name in header if name not in declarations]
    if missing:
        raise SystemExit(f"{netlist}: ports without a direction: {missing}")
    return module.group(1), [(name, *declarations[name]) for name in header]


def wrapper(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # wrapper top around the block
    top, ports = ports_of(args.netlist)
    lines = [f"// Wrapper of {top} for its timing views, written by scripts/handoff_timing.py",
             f"module {top}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for name, direction, width in ports]
    lines += [f"  {top} u_block ("]
    lines += [f"    .{name}({name}){',' if index < len(ports) - 1 else ''}" for index, (name, _, _) in enumerate(ports)]
    lines += ["  );", "endmodule", ""]
    (out / "wrapper.v").write_text("\n".join(lines))
    print(f"handoff timing: wrapper of {top} with {len(ports)} ports in {out / 'wrapper.v'}", flush=True)

    # Ports that the comparison leaves out, with the reason.
    text = pathlib.Path(args.sdc).read_text()
    skipped = {}
    for value, name in re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?(\w+)\}?\]", text):
        skipped[name] = f"held at {value}"
    for names in re.findall(r"set_max_delay\b.*-from\s+\[get_ports\s+\{([^}]*)\}\]", text):
        for name in names.split():
            skipped[name] = "asynchronous, bounded inside the block apart from the clock latency"
    (out / "skipped.txt").write_text("".join(f"{name} {reason}\n" for name, reason in sorted(skipped.items())))

    # Adapt the block's constraints to the wrapper at each corner.
    periods = dict(re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text))
    referenced = sorted(set(re.findall(r"at_mean_arrival\s+(\w+)", text)))
    kept = []
    for line in text.splitlines():
        if re.match(r"\s*source\s", line) or "set_driving_cell" in line or "set_timing_derate" in line:
            continue
        kept.append(line)
        # Paths between clocks that the block bounds by set_max_delay start at ports on the mean-arrival clock here, so bound those too.
        for clock in referenced:
            if re.match(r"\s*set_(max_delay|false_path)\b", line) and f"[get_clocks {clock}]" in line:
                kept.append(line.replace(f"[get_clocks {clock}]", f"[get_clocks {clock}_mean]"))
    for corner in args.corners:
        means, _ = read_figures(pathlib.Path(args.flat) / f"flat_{corner}.txt")
        lines = [f"# {top} wrapper constraints at {corner}, adapted from {args.sdc} by scripts/handoff_timing.py",
                 "",
                 "# The block's port budgets count from its mean register clock arrival, which the timing view holds",
                 "# inside its arcs. A virtual clock with that latency stands in for it. Derates, driving cells and the",
                 "# SRAM derates are left out, because the view carries no derate and holds no SRAM."]
        for clock in referenced:
            if clock not in periods or clock not in means:
                raise SystemExit(f"no period or mean arrival for {clock}")
            lines += [f"create_clock -name {clock}_mean -period {periods[clock]}",
                      f"set_clock_latency -source {means[clock]:.4f} [get_clocks {clock}_mean]"]
        lines += ["proc at_mean_arrival {clock} {", "    return [list -clock ${clock}_mean]", "}", ""]
        tail = ["", "# The block's clock trees are built, so its view counts from the clock pins.",
                "foreach clock [all_clocks] {",
                "    if {[llength [get_property $clock sources]]} {",
                "        set_propagated_clock $clock",
                "    }",
                "}"]
        (out / f"wrapper_{corner}.sdc").write_text("\n".join(lines + kept + tail) + "\n")
        print(f"handoff timing: constraints at {corner} in {out / f'wrapper_{corner}.sdc'}", flush=True)


def compare(args):
    wrapper_dir = pathlib.Path(args.wrapper)
    skipped = {}
    skip_file = wrapper_dir / "skipped.txt"
    if not skip_file.exists():
        report("wrapper", False, f"no {skip_file}; the wrapper step did not run")
        return
    for line in skip_file.read_text().splitlines():
        name, reason = line.split(" ", 1)
        skipped[name] = reason
    for name, reason in sorted(skipped.items()):
        print(f"handoff timing: {name} not compared ({reason})", flush=True)

    summary = {}
    for corner in args.corners:
        flat_file = pathlib.Path(args.flat) / f"flat_{corner}.txt"
        wrapper_file = wrapper_dir / f"wrapper_{corner}.txt"
        if not flat_file.exists() or not wrapper_file.exists():
            report(f"{corner} figures", False, f"missing {flat_file if not flat_file.exists() else wrapper_file}")
            continue
        _, flat = read_figures(flat_file)
        found, wrapped = read_figures(wrapper_file)
        clocks = found.get("clock ports", [])
        if not clocks:
            report(f"{corner} clocks", False, f"no clock reaches a port in {wrapper_file}")
        elif corner == args.corners[0]:
            print(f"handoff timing: {', '.join(clocks)} not compared (clocks)", flush=True)
        if set(flat) != set(wrapped):
            report(f"{corner} ports", False, f"differ: {sorted(set(flat) ^ set(wrapped))}")

        # Compare without derates, since the view carries none.
        for index, check in enumerate(("setup", "hold")):
            compared = 0
            worst = (0.0, "")
            least = (math.inf, "")
            misses = []
            for port in sorted(set(flat) & set(wrapped)):
                if port in skipped or port in clocks:
                    continue
                plain = flat[port][2 + index]
                view = wrapped[port][index]
                compared += 1
                if math.isinf(plain) and math.isinf(view):
                    continue
                if math.isinf(plain) != math.isinf(view):
                    misses.append(f"{port}: view {view} ns, flat {plain} ns")
                    continue
                difference = view - plain
                if abs(difference) > abs(worst[0]):
                    worst = (difference, port)
                if view < least[0]:
                    least = (view, port)
                if abs(difference) > args.tolerance or view < 0:
                    misses.append(f"{port}: view {view:.3f} ns, flat {plain:.3f} ns")
            for miss in misses[:10]:
                print(f"FAIL {corner} {check} {miss}", flush=True)
            report(f"{corner} {check}", not misses,
                   f"{compared - len(misses)} of {compared} ports within {args.tolerance} ns of flat timing; "
                   f"largest difference {worst[0]:+.3f} ns at {worst[1] or 'none'}, least slack {least[0]:.3f} ns")

        # figures by group, with the derates, for the integration notes
        for group, pattern in GROUPS:
            members = [port for port in flat if re.match(pattern, port)]
            if members:
                summary[(group, corner)] = (min(flat[port][0] for port in members),
                                            min(flat[port][1] for port in members), len(members))

    # The netlist, parasitics and constraints as handed off must time as the layout did, and meet at every corner.
    for mode in args.modes:
        reference_file = pathlib.Path(args.flat) / f"constraints_{mode}.txt"
        reference = None
        if reference_file.exists():
            reference = [float(value) for value in reference_file.read_text().split()[1:3]]
        for corner in args.corners:
            tried = wrapper_dir / f"netlist_{mode}_{corner}.txt"
            if not tried.exists():
                report(f"netlist {mode} {corner}", False, f"no {tried}; the session did not finish")
                continue
            setup, hold = (float(value) for value in tried.read_text().split()[1:3])
            detail = f"setup {setup:.3f} ns, hold {hold:.3f} ns"
            ok = setup >= 0 and hold >= 0
            if corner == args.reference_corner:
                if reference is None:
                    report(f"netlist {mode} {corner}", False, f"{detail}; no {reference_file} to compare with")
                    continue
                agree = abs(setup - reference[0]) <= args.tolerance and abs(hold - reference[1]) <= args.tolerance
                ok = ok and agree
                detail += f", against {reference[0]:.3f} and {reference[1]:.3f} ns on the layout"
            report(f"netlist {mode} {corner}", ok, detail)

    print("handoff timing: flat slack at the ports with derates (setup / hold, ns)", flush=True)
    print(f"    {'group':<16}" + "".join(f"{corner:>22}" for corner in args.corners))
    for group, _ in GROUPS:
        cells = []
        for corner in args.corners:
            setup, hold, _ = summary.get((group, corner), (math.nan, math.nan, 0))
            cells.append(f"{setup:>10.3f} / {hold:<9.3f}")
        print(f"    {group:<16}" + "".join(f"{cell:>22}" for cell in cells), flush=True)


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
wrapper_parser = steps.add_parser("wrapper", help="write the wrapper top and its constraints")
wrapper_parser.add_argument("--netlist", required=True, help="hand-off netlist, for the ports")
wrapper_parser.add_argument("--sdc", required=True, help="the block's functional constraints")
wrapper_parser.add_argument("--flat", required=True, help="folder of the flat figures, for the mean clock arrival")
wrapper_parser.add_argument("--corners", nargs="+", required=True)
wrapper_parser.add_argument("--out", required=True)
compare_parser = steps.add_parser("compare", help="compare port slack in the wrapper with flat timing")
compare_parser.add_argument("--flat", required=True)
compare_parser.add_argument("--wrapper", required=True)
compare_parser.add_argument("--corners", nargs="+", required=True)
compare_parser.add_argument("--modes", nargs="+", default=[], help="modes whose netlist try to judge")
compare_parser.add_argument("--reference-corner", default="ss_100C_1v60", help="corner of the constraints session")
compare_parser.add_argument("--tolerance", type=float, default=0.02, help="largest difference in ns")
args = parser.parse_args()

if args.step == "wrapper":
    wrapper(args)
else:
    compare(args)
    print(f"handoff timing {'FAIL' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)
