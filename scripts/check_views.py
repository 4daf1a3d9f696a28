#!/usr/bin/env python3
"""Hand-off view check for rrm: the GDS against the DEF, and the timing model against the block"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

GROUPS = (
    ("channel inputs", lambda port, direction: re.match(r"ch[01]_", port)),
    ("axi_rready", lambda port, direction: port == "axi_rready"),
    ("R outputs", lambda port, direction: port.startswith("axi_r") and direction == "out"),
    ("descriptor inputs", lambda port, direction: port.startswith("desc_") and direction == "in"),
    ("descriptor outputs", lambda port, direction: port.startswith("desc_") and direction == "out"),
)


def say(text):
    print(f"check_views: {text}", flush=True)


def read_def_pins(path):
    """Die area and pin rectangles of a DEF, in nanometres"""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    scale = 1000 / units
    die = [int(value) * scale for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not placed:
            raise SystemExit(f"check_views: pin {name} of {path} is not placed")
        x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orientation != "N":
            raise SystemExit(f"check_views: pin {name} of {path} has orientation {orientation}, which this check does not read")
        for layer, *box in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x0, y0, x1, y1 = (int(value) for value in box)
            rect = tuple(round(value * scale, 3) for value in (x + x0, y + y0, x + x1, y + y1))
            pins.setdefault(name, []).append((layer, rect))
    return die, pins


def read_layer_map(path):
    """GDS layer and datatype of each pin and label layer of the KLayout technology"""
    text = Path(path).read_text()
    return {name: (int(layer), int(datatype)) for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", text)}


def check_gds(arguments):
    import klayout.db as db

    misses = []
    die, pins = read_def_pins(arguments.def_file)
    layers = read_layer_map(arguments.tech)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"check_views: no cell {arguments.top} in {arguments.gds}")
    scale = layout.dbu * 1000
    say(f"read {arguments.gds}, top cell {top.name}, {layout.dbu} um a unit")

    # Check the size
    def nanometres(box):
        return tuple(round(value * scale, 3) for value in (box.left, box.bottom, box.right, box.top))

    outline = top.shapes(layout.layer(*layers["DIEAREA"]))
    boxes = [nanometres(shape.bbox()) for shape in outline.each()]
    size = f"{(die[2] - die[0]) / 1000:.3f} x {(die[3] - die[1]) / 1000:.3f} um"
    if boxes != [tuple(die)]:
        misses.append(f"size: the die outline in the GDS is {boxes}, the DEF's {die}")
    elif nanometres(top.bbox()) != tuple(die):
        misses.append(f"size: the GDS reaches {nanometres(top.bbox())}, beyond the die {die}")
    else:
        say(f"PASS size {size}")

    # Collect pin shapes and labels by layer
    shapes = {}
    labels = {}
    for name in {layer for entries in pins.values() for layer, _ in entries}:
        shapes[name] = {}
        for shape in top.shapes(layout.layer(*layers[f"{name}.PIN"])).each():
            shapes[name].setdefault(nanometres(shape.bbox()), 0)
            shapes[name][nanometres(shape.bbox())] += 1
        labels[name] = []
        for shape in top.shapes(layout.layer(*layers[f"{name}.LABEL"])).each():
            if shape.is_text():
                point = shape.text_trans.disp
                labels[name].append((shape.text_string, point.x * scale, point.y * scale))

    # Compare each pin with the DEF
    wrong = []
    for name, entries in pins.items():
        for layer, rect in entries:
            if not shapes[layer].get(rect):
                wrong.append(f"{name} has no {layer} pin shape at {rect}")
            else:
                shapes[layer][rect] -= 1
        if not any(text == name and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                   for layer, rect in entries for text, x, y in labels[layer]):
            wrong.append(f"{name} has no label on its shapes")
    extra = sum(count for layer in shapes.values() for count in layer.values() if count > 0)
    if extra:
        wrong.append(f"{extra} pin shapes of the GDS are not in the DEF")
    count = sum(len(entries) for entries in pins.values())
    if wrong:
        misses.append(f"pins: {len(wrong)} differ, first {'; '.join(wrong[:3])}")
    else:
        say(f"PASS pins: {len(pins)} pins with {count} shapes and their labels in place")

    for miss in misses:
        say(f"MISS {miss}")
    say(f"gds, {2 - len(misses)} passed, {len(misses)} missed")
    return 1 if misses else 0


def read_table(path, source):
    """Worst slacks by mode and the setup and hold slack of each port, in ps"""
    worst, ports = {}, {}
    lines = Path(path).read_text().splitlines()
    for line in lines:
        words = line.split()
        if words[:1] == ["worst"] and len(words) == 6:
            worst[words[1], words[2]] = tuple(float(value) for value in words[3:])
        elif words[:2] == ["slack", source] and len(words) == 6 and words[3] in ("in", "out"):
            ports[words[2]] = (words[3], *(None if value == "none" else float(value) for value in words[4:]))
        elif words[:1] != ["slack"]:
            raise SystemExit(f"check_views: cannot read '{line}' in {path}")
    if not ports:
        raise SystemExit(f"check_views: {path} holds no port slacks of {source}")
    return worst, ports


def compare_ports(label, reference, other, tolerance):
    """Print the differences other - reference by group; return the ports beyond the tolerance"""
    beyond = []
    if set(reference) != set(other):
        missing = sorted(set(reference) ^ set(other))
        beyond.append(f"{len(missing)} ports are timed in one only, first {', '.join(missing[:3])}")
    say(f"{label}, in ps")
    say(f"  {'group':20} {'ports':>5}  {'setup diff':>22}  {'hold diff':>22}")
    for group, member in GROUPS:
        names = sorted(port for port in reference if port in other and member(port, reference[port][0]))
        cells = []
        for side, index in (("setup", 1), ("hold", 2)):
            differences = []
            for port in names:
                first, second = reference[port][index], other[port][index]
                if (first is None) != (second is None):
                    beyond.append(f"{port} {side} is timed in one only")
                elif first is not None:
                    differences.append((second - first, port))
            if differences:
                low, high = min(differences), max(differences)
                cells.append(f"{low[0]:+7.1f} to {high[0]:+7.1f}")
                beyond += [f"{port} {side} {difference:+.1f} ps" for difference, port in differences if abs(difference) > tolerance]
            else:
                cells.append(f"{'untimed':>18}")
        say(f"  {group:20} {len(names):5}  {cells[0]:>22}  {cells[1]:>22}")
    return beyond


def check_model(arguments):
    failures = []
    worst, netlist = read_table(arguments.netlist, "netlist")
    _, flow = read_table(arguments.netlist, "flow")
    _, model = read_table(arguments.model, "model")
    corner = arguments.corner

    # Compare the model with the block
    beyond = compare_ports(f"{corner}: the timing model's slack less the block's, both with the hand-off constraints",
                           netlist, model, arguments.tolerance)
    for item in beyond:
        say(f"MISS model at {corner}: {item}")
    if beyond:
        failures.append(f"the timing model differs from the block at {len(beyond)} port checks by more than {arguments.tolerance} ps")

    # Show what the numbers of the hand-off constraints give up
    compare_ports(f"{corner}: the block's slack with the hand-off constraints less with the flow's", flow, netlist, float("inf"))

    # Compare the netlist with sign-off
    report = json.loads(Path(arguments.signoff).read_text())
    digest = hashlib.sha256(Path(arguments.def_file).read_bytes()).hexdigest()
    signed = [path for path, value in report.get("inputs", {}).items() if path.endswith(".def") and value == digest]
    if not signed:
        failures.append(f"{arguments.signoff} is not the sign-off of {arguments.def_file}")
    else:
        say(f"{corner}: worst slack of the netlist and SPEF against sign-off, in ps")
        for mode in sorted({mode for _, mode in worst}):
            for side, index in (("setup", 0), ("hold", 1)):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in report["figures"] or ("flow", mode) not in worst or ("handoff", mode) not in worst:
                    failures.append(f"no {key} to compare")
                    continue
                signoff = report["figures"][key] * 1000
                flow = worst["flow", mode][index]
                handoff = worst["handoff", mode][index]
                limit = 0.02 * worst["flow", mode][2]
                verdict = "PASS" if abs(flow - signoff) <= limit else "MISS"
                say(f"{verdict} {mode} {side}: sign-off {signoff:.1f}, flow constraints {flow:.1f} ({flow - signoff:+.1f}, "
                    f"allowed {limit:.1f}), hand-off constraints {handoff:.1f} ({handoff - signoff:+.1f})")
                if verdict == "MISS":
                    failures.append(f"{mode} {side} at {corner} is {flow - signoff:+.1f} ps off sign-off")

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"model at {corner}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of rrm.")
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="GDS size, pins and labels against the DEF")
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    gds.add_argument("--top", default="rrm")
    model = commands.add_parser("model", help="timing model against the netlist, and the netlist against sign-off")
    model.add_argument("--corner", required=True)
    model.add_argument("--netlist", required=True, help="slack table of the netlist session")
    model.add_argument("--model", required=True, help="slack table of the model session")
    model.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    model.add_argument("--def", dest="def_file", required=True, help="DEF that sign-off read")
    model.add_argument("--tolerance", type=float, default=5.0, help="largest difference of a port's slack, in ps")
    arguments = parser.parse_args()
    sys.exit(check_gds(arguments) if arguments.command == "gds" else check_model(arguments))


if __name__ == "__main__":
    main()
