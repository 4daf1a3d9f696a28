#!/usr/bin/env python3
"""Splice the ECO nets' wiring into the edited layout"""

import argparse
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS")


def log(message):
    print(f"eco_splice: {message}", flush=True)


def fail(message):
    print(f"eco_splice: FAIL, {message}", flush=True)
    sys.exit(1)


# Split a DEF into its header, sections and tail
def read_def(path):
    parts = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None and words and words[0] in SECTIONS:
                current = [words[0], [line]]
                parts.append(current)
            elif current is not None:
                current[1].append(line)
                if words[:2] == ["END", current[0]]:
                    current = None
            else:
                parts.append(["", [line]])
    return parts


def section(parts, name):
    found = [lines for key, lines in parts if key == name]
    return found[0] if found else []


def outside(parts):
    return "".join(line for key, body in parts if not key for line in body)


# Split a section into its entries by name
def entries(lines):
    found = {}
    order = []
    name = None
    for line in lines[1:-1]:
        words = line.split()
        if words and words[0] == "-":
            name = words[1]
            order.append(name)
            found[name] = []
        if name is not None:
            found[name].append(line)
    return order, {key: "".join(value) for key, value in found.items()}


def pins(entry):
    head = entry.split("+ ROUTED", 1)[0].split(" + USE", 1)[0]
    return sorted(pair for pair in re.findall(r"\( (\S+) (\S+) \)", head) if not re.match(r"^[\d*-]+$", pair[0]))


# Length and layers of a net's wiring, in database units
def wiring(entry):
    length = 0
    layers = set()
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
        layer = statement.split()[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
        layers.add(layer)
        previous = None
        for x, y in points:
            if previous:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                length += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return length, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of the layout the ECO starts from")
    parser.add_argument("--edited", required=True, help="DEF after the netlist edits, ECO nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="list of the ECO nets")
    parser.add_argument("--held-layers", nargs="+", default=["M6", "M7", "M8", "M9"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        routed_names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    start, edited, routed = (read_def(path) for path in (arguments.start, arguments.edited, arguments.routed))
    log(f"{len(routed_names)} nets to splice")

    # Check that the edit touched nothing but the ECO nets
    for name in SECTIONS:
        if name != "NETS" and section(start, name) != section(edited, name):
            fail(f"section {name} of {arguments.edited} differs from {arguments.start}")
    if outside(start) != outside(edited):
        fail(f"the lines outside the sections of {arguments.edited} differ from {arguments.start}")
    start_order, start_nets = entries(section(start, "NETS"))
    edited_order, edited_nets = entries(section(edited, "NETS"))
    _, routed_nets = entries(section(routed, "NETS"))
    held = 0
    for name in edited_order:
        if name in routed_names:
            continue
        if start_nets.get(name) != edited_nets[name]:
            fail(f"net {name} is not among the ECO nets but differs from the start")
        held += 1
    missing = set(start_order) - set(edited_order) - set(routed_names)
    if missing:
        fail(f"{len(missing)} nets of the start are gone, for example {sorted(missing)[0]}")
    log(f"{held} nets held byte for byte, every section but NETS equal to the start")

    # Take each ECO net's wiring from the routing session
    # Its pins must be those of the edit, and no wire may reach a held layer, before or after.
    spliced = dict(edited_nets)
    lines = []
    for name in routed_names:
        if name not in routed_nets or name not in edited_nets:
            fail(f"net {name} is missing from the routing session or the edit")
        if pins(routed_nets[name]) != pins(edited_nets[name]):
            fail(f"net {name} has other pins in the routing session")
        length, layers = wiring(routed_nets[name])
        high = layers & set(arguments.held_layers)
        if high:
            fail(f"net {name} has wires on {' '.join(sorted(high))}")
        if len(pins(edited_nets[name])) > 1 and not length and "ROUTED" not in routed_nets[name]:
            fail(f"net {name} has no wiring")
        before, old_layers = wiring(start_nets[name]) if name in start_nets else (0, set())
        if old_layers & set(arguments.held_layers):
            fail(f"net {name} had wires on {' '.join(sorted(old_layers & set(arguments.held_layers)))}, which routing it again would take off")
        spliced[name] = routed_nets[name]
        lines.append((name, len(pins(edited_nets[name])), before, length, " ".join(sorted(layers))))

    # Add the vias that the routing session made
    start_vias_order, start_vias = entries(section(edited, "VIAS"))
    routed_vias_order, routed_vias = entries(section(routed, "VIAS"))
    new_vias = [name for name in routed_vias_order if name not in start_vias]
    for name in routed_vias_order:
        if name in start_vias and start_vias[name] != routed_vias[name]:
            fail(f"via {name} differs in the routing session")

    # Write the spliced DEF
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", outside(edited)).group(1))
    with open(arguments.out, "w") as handle:
        for key, body in edited:
            if key == "NETS":
                handle.write(body[0])
                for name in edited_order:
                    handle.write(spliced[name])
                handle.write(body[-1])
            elif key == "VIAS" and new_vias:
                handle.write(f"VIAS {len(start_vias_order) + len(new_vias)} ;\n")
                handle.writelines(body[1:-1])
                for name in new_vias:
                    handle.write(routed_vias[name])
                handle.write(body[-1])
            else:
                handle.writelines(body)
    log(f"wrote {arguments.out}, {len(new_vias)} vias added")

    with open(arguments.report, "w") as handle:
        handle.write("# Generated by flow/eco_splice.py: ECO nets, pins, wire length in um before and after, layers\n")
        for name, count, before, after, layers in lines:
            handle.write(f"{name} {count} {before / units:.2f} {after / units:.2f} {layers}\n")
    total = sum(line[3] for line in lines) / units
    log(f"{len(lines)} nets spliced, {total:.1f} um of wire on {' '.join(sorted(set(' '.join(line[4] for line in lines).split())))}")


if __name__ == "__main__":
    main()
