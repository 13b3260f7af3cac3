#!/usr/bin/env python3
"""Held nets for a metal-only fix."""

import argparse
import re
import sys


def via_layers(lef_files, def_text, routing_layers):
    """Bottom and top routing layer of every via the wires may name."""
    order = list(routing_layers)
    layers = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
            names = sorted((name for name in re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M) if name in order),
                           key=order.index)
            if len(names) == 2:
                layers[match.group(1)] = tuple(names)
    for match in re.finditer(r"^\s*- (\S+) \+ VIARULE \S+ .*?\+ LAYERS (\S+) \S+ (\S+)", def_text, re.M):
        layers[match.group(1)] = (match.group(2), match.group(3))
    return layers


def layer_widths(tech_lef):
    widths = {}
    text = open(tech_lef).read()
    for match in re.finditer(r"^LAYER (\S+)\s+TYPE ROUTING ;.*?^END \1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(0), re.M)
        widths[match.group(1)] = round(float(width.group(1)) * 1000)
    return widths


def rectangle(layer, x1, y1, x2, y2):
    # The reader takes a special rectangle only with one side even: grow an odd one by one step of the 5 nm grid, which
    # only widens the obstacle that the router sees here.
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        x2 += 5
    return f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"


def special_wiring(routing, widths, vias):
    """Turn a net's regular wiring into special rectangles and vias, with the default half-width extension at each end."""
    shapes = []
    cuts = []
    for part in re.split(r"\bNEW\b", routing):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens.pop(0)
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",):
                index += 1
            elif token == "TAPERRULE" or token == "STYLE" or token == "MASK":
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) != 2:
                    raise ValueError(f"unexpected point {values}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    half = widths[layer] // 2
                    x1, x2 = sorted((point[0], x))
                    y1, y2 = sorted((point[1], y))
                    shapes.append(rectangle(layer, x1 - half, y1 - half, x2 + half, y2 + half))
                point = (x, y)
                index = end + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                shapes.append(rectangle(layer, point[0] + values[0], point[1] + values[1], point[0] + values[2],
                                        point[1] + values[3]))
                index += 7
            elif token == "VIRTUAL":
                raise ValueError("virtual wiring is not handled")
            else:
                if token not in vias:
                    raise ValueError(f"unknown via {token}")
                bottom, top = vias[token]
                cuts.append(f"{bottom} 0 ( {point[0]} {point[1]} ) {token}")
                layer = top if layer == bottom else bottom
                index += 1
    if cuts:
        shapes.append("+ ROUTED " + "\n      NEW ".join(cuts))
    return shapes


def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end, re.findall(r"^    - .*?;\s*$", text[start:end], re.M | re.S)


def splice(arguments):
    """Put the routed nets' wiring into the edited layout, whose other nets keep their own wiring untouched."""
    text = open(arguments.def_file).read()
    routed = {}
    for statement in net_statements(open(arguments.routed).read())[2]:
        routed[statement.split()[1]] = statement
    start, end, statements = net_statements(text)
    body = text[start:end]
    replaced = 0
    for statement in statements:
        name = statement.split()[1]
        if name in routed:
            if "+ ROUTED" in statement:
                raise SystemExit(f"held_nets: {name} already has wires in {arguments.def_file}")
            if "+ ROUTED" not in routed[name]:
                # a tie output left with no load needs no wire
                if len(re.findall(r"\( \S+ \S+ \)", statement)) < 2:
                    replaced += 1
                    continue
                raise SystemExit(f"held_nets: {name} was not routed")
            head = statement.rstrip().rstrip(";").rstrip()
            wiring = routed[name][routed[name].index("+ ROUTED"):]
            body = body.replace(statement, head + "\n      " + wiring, 1)
            replaced += 1
    if replaced != len(routed):
        raise SystemExit(f"held_nets: {len(routed) - replaced} routed nets are missing from {arguments.def_file}")
    with open(arguments.out, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"held_nets: wiring of {replaced} nets spliced into {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", help="the nets to route, one a line")
    parser.add_argument("--tech-lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--routed", help="splice the wiring of this routed scratch layout into --def")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.routed:
        return splice(arguments)

    routed = {line.strip() for line in open(arguments.nets) if line.strip()}
    text = open(arguments.def_file).read()
    widths = layer_widths(arguments.tech_lef)
    vias = via_layers([arguments.tech_lef] + arguments.lef, text, widths)

    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    special_start = text.index("\nSPECIALNETS ")
    special_end = text.index("\nEND SPECIALNETS", special_start)
    statements = re.findall(r"^    - .*?;\s*$", text[nets_start:nets_end], re.M | re.S)

    # split the nets into those to route and those held as special wiring
    kept = []
    held = []
    found = set()
    for statement in statements:
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
        if name in routed:
            found.add(name)
            if routing:
                raise SystemExit(f"held_nets: {name} is to be routed but still has wires")
            kept.append(statement)
            continue
        body = head.rstrip().rstrip(";").rstrip()
        if routing:
            shapes = special_wiring(routing.rstrip().rstrip(";"), widths, vias)
            body += "\n      " + "\n      ".join(shapes)
        held.append(body + " ;")
    missing = routed - found
    if missing:
        raise SystemExit(f"held_nets: no net {sorted(missing)[0]} in {arguments.def_file}")

    # write the special nets ahead of the nets to route
    special_count = int(re.match(r"\nSPECIALNETS (\d+)", text[special_start:]).group(1))
    special_body = text[text.index("\n", special_start + 1):special_end]
    output = (text[:special_start] + f"\nSPECIALNETS {special_count + len(held)} ;" + special_body + "\n"
              + "\n".join(held) + text[special_end:nets_start] + f"\nNETS {len(kept)} ;\n" + "\n".join(kept)
              + text[nets_end:])
    with open(arguments.out, "w") as out:
        out.write(output)
    print(f"held_nets: {len(held)} nets held as special wiring, {len(kept)} left to route")


if __name__ == "__main__":
    sys.exit(main())
