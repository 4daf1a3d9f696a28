#!/usr/bin/env python3
"""Spare-cell map of the register map change of release 2.2"""

import argparse
import gzip
import itertools
import math
import re
import sys
from pathlib import Path

# Changed flops and the registers their new terms read
ANSWER_12 = r"u_csr.answer_data\[12\]$_DFFE_PP_"
RDATA_8 = r"u_csr.csr_rdata\[8\]$_DFFE_PP_"
RDATA_9 = r"u_csr.csr_rdata\[9\]$_DFFE_PP_"
SERVE_STATE = [r"u_csr.serve_state\[0\]$_DFFE_PP_", r"u_csr.serve_state\[1\]$_DFFE_PP_"]
REQUEST_SYNCED = r"u_csr.u_request_sync.stage2$_DFF_P_"
ADDRESS_SYNCED = [rf"u_csr.u_address_sync.stage2\[{bit}\]$_DFF_P_" for bit in range(4)]
FREEZE_SYNCED = r"u_csr.u_control_sync.stage2\[2\]$_DFF_P_"

# Spare gates that the two recipes take
OR_TWO = ["INVx1", "OAI21x1"]
OR_THREE = ["NOR3x1", "NOR2x1", "INVx1"]

# Limits of the search
# A cone is evaluated over at most MAX_SUPPORT registers and ports. Wires on HELD_LAYERS must not
# move, and INVERTER_COST, in database units, is the distance that a spare inverter is worth.
MAX_SUPPORT = 18
HELD_LAYERS = {"M6", "M7", "M8", "M9"}
INVERTER_COST = 20000


def log(message):
    print(f"eco_map: {message}", flush=True)


def fail(message):
    print(f"eco_map: FAIL, {message}", flush=True)
    sys.exit(1)


# Read the cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            body = text[start:end]
            pins = {}
            for match in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
                chunk = body[match.end():match.end() + 600]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split("timing", 1)[0])
                pins[match.group(1)] = (direction.group(1) if direction else "input", function.group(1) if function else None)
            sequential = re.search(r"^\s*(ff|latch|clock_gating_integrated_cell)\b", body, re.M) is not None
            cells[name] = (pins, sequential)
    return cells


# Read the layout: cells, their places and the nets with their pins and layers
def read_def(path):
    components, nets, units = {}, {}, 1000
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                components[words[1]] = (words[2], (int(place.group(1)), int(place.group(2))) if place else None)
            elif section == "NETS":
                if words[0] == "-":
                    current = {"pins": [], "layers": set(), "ends": 0}
                    nets[words[1]] = current
                    words = words[2:]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words)):
                    if not re.match(r"^[\d*-]+$", instance):
                        current["pins"].append((instance, pin))
                current["layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", line))
    return components, nets, units


class Netlist:
    def __init__(self, components, nets, cells, port_direction, pin_net=None):
        self.components, self.nets, self.cells = components, nets, cells
        self.port_direction = port_direction
        if pin_net is None:
            pin_net = {(instance, pin): name for name, net in nets.items() for instance, pin in net["pins"]}
        self.pin_net = pin_net
        self.driver = {}
        for (instance, pin), net in pin_net.items():
            if instance == "PIN":
                if self.is_input_port(pin):
                    self.driver[net] = ("PIN", pin)
            elif self.direction(instance, pin) == "output":
                self.driver[net] = (instance, pin)
        self.support_of = {}

    # The netlist with the edits applied, for checking
    def edited(self, edits):
        pin_net = dict(self.pin_net)
        for edit in edits:
            if edit[0] == "connect":
                pin_net[(edit[1], edit[2])] = edit[3]
        return Netlist(self.components, self.nets, self.cells, self.port_direction, pin_net)

    def is_input_port(self, port):
        return self.port_direction.get(port) == "INPUT"

    def direction(self, instance, pin):
        master = self.components[instance][0]
        return self.cells.get(master, ({}, False))[0].get(pin, ("input", None))[0]

    def is_cut(self, instance):
        if instance == "PIN":
            return True
        master = self.components[instance][0]
        return master not in self.cells or self.cells[master][1]

    def variable(self, net):
        return "/".join(self.driver.get(net, ("open", net)))

    # Registers and ports that a net depends on
    def support(self, net):
        if net in self.support_of:
            return self.support_of[net]
        self.support_of[net] = None
        source = self.driver.get(net)
        if source is None or self.is_cut(source[0]):
            found = frozenset([self.variable(net)])
        else:
            found = set()
            instance = source[0]
            pins, _ = self.cells[self.components[instance][0]]
            for pin, (direction, _) in pins.items():
                if direction != "input" or (instance, pin) not in self.pin_net:
                    continue
                inner = self.support(self.pin_net[(instance, pin)])
                if inner is None or len(found | inner) > MAX_SUPPORT:
                    found = None
                    break
                found |= inner
            found = frozenset(found) if found is not None else None
        self.support_of[net] = found
        return found

    # Truth table of a net over the given variables, one bit a combination
    def table(self, net, order, fixed=None, memo=None):
        memo = {} if memo is None else memo
        if net in memo:
            return memo[net]
        full = (1 << (1 << len(order))) - 1
        name = self.variable(net)
        source = self.driver.get(net)
        if fixed and name in fixed:
            value = full if fixed[name] else 0
        elif source is None or self.is_cut(source[0]):
            if name not in order:
                raise KeyError(name)
            index = order.index(name)
            value = 0
            for combination in range(1 << len(order)):
                if combination >> index & 1:
                    value |= 1 << combination
        else:
            instance, pin = source
            pins, _ = self.cells[self.components[instance][0]]
            inputs = {}
            for other, (direction, _) in pins.items():
                if direction == "input" and (instance, other) in self.pin_net:
                    inputs[other] = self.table(self.pin_net[(instance, other)], order, fixed, memo)
            value = evaluate(pins[pin][1], inputs, full)
        memo[net] = value
        return value


def evaluate(function, inputs, full):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONE", expression)
    return eval(expression, {"__builtins__": {}}, dict(inputs, ONE=full)) & full


def variable_table(order, name):
    index = order.index(name)
    return sum(1 << combination for combination in range(1 << len(order)) if combination >> index & 1)


# Find existing nets whose OR is the complement of a term
# A set of k nets turns into a NOR of k inputs. A net of the wrong polarity may serve through a
# spare inverter, at the cost of INVERTER_COST of distance. Nets with wires on the held layers,
# port nets, clock nets and the spare ties are passed over.
def cover(netlist, term, order, near, exclude, largest=3):
    full = (1 << (1 << len(order))) - 1
    wanted = ~term & full
    candidates = []
    for name, net in netlist.nets.items():
        if name in exclude or name.startswith("spare_") or net["layers"] & HELD_LAYERS:
            continue
        if netlist.driver.get(name, ("PIN",))[0] == "PIN" or any(pin in ("CLK", "GCLK") for _, pin in net["pins"]):
            continue
        support = netlist.support(name)
        if not support or not support <= set(order):
            continue
        table = netlist.table(name, order)
        for inverted, polarity in ((False, table), (True, ~table & full)):
            if polarity and (polarity & wanted) == polarity:
                candidates.append((distance(netlist, name, near) + inverted * INVERTER_COST, name, inverted, polarity))
    candidates.sort()
    candidates = candidates[:40]
    for size in range(1, largest + 1):
        best = None
        for chosen in itertools.combinations(candidates, size):
            union = 0
            for item in chosen:
                union |= item[3]
            if union == wanted:
                cost = sum(item[0] for item in chosen)
                if best is None or cost < best[0]:
                    best = (cost, [(item[1], item[2]) for item in chosen])
        if best:
            return best[1]
    return None


# The synchroniser stage that brings a read data bit's answer
def answer_synced(register):
    return register.replace("csr_rdata", "u_answer_data_sync.stage2").replace("$_DFFE_PP_", "$_DFF_P_")


def named(sources):
    return " ".join(f"{net} inverted" if inverted else net for net, inverted in sources)


def place(netlist, instance):
    return netlist.components[instance][1]


def distance(netlist, net, near):
    spots = [place(netlist, instance) for instance, _ in netlist.nets[net]["pins"] if instance != "PIN"]
    return min(math.dist(spot, near) for spot in spots if spot) if spots else math.inf


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the outlines of the spares")
    parser.add_argument("--map", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--ident-model", default=RDATA_9, help="flop whose IDENT term bit 8 takes")
    arguments = parser.parse_args()

    log(f"reading {arguments.layout}")
    components, nets, units = read_def(arguments.layout)
    pins_section = Path(arguments.layout).read_text().split("\nPINS ", 1)[1].split("\nEND PINS", 1)[0]
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(components, nets, cells, dict(re.findall(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+)", pins_section)))
    log(f"{len(components)} cells, {len(nets)} nets, {len(cells)} library cells")
    for register in [ANSWER_12, RDATA_8, arguments.ident_model, answer_synced(RDATA_8), answer_synced(arguments.ident_model),
                     REQUEST_SYNCED, FREEZE_SYNCED, *SERVE_STATE, *ADDRESS_SYNCED]:
        if register not in components:
            fail(f"no register {register}")

    def pin_net(instance, pin):
        if (instance, pin) not in netlist.pin_net:
            fail(f"{instance}/{pin} is not connected")
        return netlist.pin_net[(instance, pin)]

    def value(register):
        return f"{register}/QN"

    # STATUS bit 12: the synchronised freeze in the default arm of the read word
    # answer_data[12] is loaded in SERVE_IDLE with request_synced, and the default arm is every
    # address outside 4 to 9. The flops hold the true value and drive QN.
    old_answer = pin_net(ANSWER_12, "D")
    order = [value(register) for register in SERVE_STATE + [REQUEST_SYNCED] + ADDRESS_SYNCED + [FREEZE_SYNCED]]
    full = (1 << (1 << len(order))) - 1
    serve0, serve1, request, *address, freeze = (~variable_table(order, name) & full for name in order)
    inside = 0
    for number in range(4, 10):
        match = full
        for bit in range(4):
            match &= address[bit] if number >> bit & 1 else ~address[bit] & full
        inside |= match
    status_term = ~serve0 & ~serve1 & request & ~inside & freeze & full

    # Check that the old default arm of bit 12 reads 0
    old_support = netlist.support(old_answer)
    if old_support is None:
        fail(f"the cone of {old_answer} is too large to evaluate")
    old_order = order + sorted(old_support - set(order))
    old_table = netlist.table(old_answer, old_order)
    widened = sum(1 << combination for combination in range(1 << len(old_order))
                  if status_term >> (combination & ((1 << len(order)) - 1)) & 1)
    if old_table & widened:
        fail(f"{old_answer} is not 0 in the default arm with the freeze set: the load or default decode differs")
    log(f"answer_data[12]: old next state {old_answer}, {len(old_support)} inputs, default arm reads 0")

    answer_place = place(netlist, ANSWER_12)
    answer_sources = cover(netlist, status_term, order, answer_place, {old_answer})
    if not answer_sources:
        fail("no existing nets give the STATUS term of bit 12 as a NOR of at most three")
    log(f"answer_data[12]: term is NOR of {named(answer_sources)}")

    # IDENT bit 8: the IDENT term of bit 9
    # The term is the next state of csr_rdata[9] with its own value and its answer bit at 0.
    model = arguments.ident_model
    model_next = pin_net(model, "D")
    model_support = netlist.support(model_next)
    if model_support is None:
        fail(f"the cone of {model_next} is too large to evaluate")
    model_own = value(model)
    model_answer = value(answer_synced(model))
    ident_order = sorted(model_support - {model_own, model_answer})
    fixed = {model_own: 1, model_answer: 1}
    ident_term = netlist.table(model_next, ident_order, fixed)
    if not ident_term:
        fail(f"{model_next} has no IDENT term")
    old_rdata = pin_net(RDATA_8, "D")
    rdata_place = place(netlist, RDATA_8)
    rdata_sources = cover(netlist, ident_term, ident_order, rdata_place, {old_rdata, model_next})
    if not rdata_sources:
        fail("no existing nets give the IDENT term of bit 9 as a NOR of at most three")
    log(f"csr_rdata[8]: IDENT term of {model} is NOR of {named(rdata_sources)}")

    # Choose the islands nearest the cones
    islands = {}
    for name, (master, spot) in components.items():
        found = re.match(r"(spare_\d+)_(\w+?)_(\d+)$", name)
        if found and spot:
            islands.setdefault(found.group(1), {}).setdefault(found.group(2), []).append(name)
    if not islands:
        fail("the layout holds no spare islands")
    centres = {island: centre([place(netlist, cell) for kind in kinds.values() for cell in kind]) for island, kinds in islands.items()}
    taken = set()

    def take(kinds, near):
        for island in sorted(islands, key=lambda island: math.dist(centres[island], near)):
            chosen = []
            for kind in kinds:
                free = [cell for cell in sorted(islands[island].get(kind, [])) if cell not in taken and cell not in chosen]
                if not free:
                    break
                chosen.append(free[0])
            if len(chosen) == len(kinds):
                taken.update(chosen)
                return island, chosen
        fail(f"no island has {' '.join(kinds)} free")

    edits = []
    used = []

    # Build a term as a NOR and OR it into a flop's old next state
    # Two nets take OAI21 with the old next state inverted; three take NOR3, NOR2 and INV.
    def build(flop, old, sources, prefix):
        if netlist.nets[old]["layers"] & HELD_LAYERS:
            fail(f"{old}, the old next state of {flop}, has wires on the held layers")
        nets = [net for net, _ in sources]
        near = centre([place(netlist, flop)] + [place(netlist, netlist.driver[net][0]) for net in nets + [old]
                                                 if netlist.driver[net][0] != "PIN"])
        inverted = [net for net, flag in sources if flag]
        recipe = OR_TWO if len(sources) == 2 else OR_THREE
        island, cells = take(recipe + ["INVx1"] * len(inverted), near)
        inverters = dict(zip(inverted, cells[len(recipe):]))
        inputs = []
        for index, net in enumerate(nets):
            if net in inverters:
                name = f"{prefix}_input_{index}"
                edits.extend([("create", name), ("connect", inverters[net], "A", net), ("connect", inverters[net], "Y", name)])
                net = name
            inputs.append(net)
        if len(sources) == 2:
            inverter, gate = cells[:2]
            low, nxt = f"{prefix}_low", f"{prefix}_next"
            edits.extend([("create", low), ("create", nxt), ("connect", inverter, "A", old), ("connect", inverter, "Y", low),
                          ("connect", gate, "A1", inputs[0]), ("connect", gate, "A2", inputs[1]), ("connect", gate, "B", low),
                          ("connect", gate, "Y", nxt), ("connect", flop, "D", nxt)])
        else:
            while len(inputs) < 3:
                inputs.append(inputs[-1])
            nor3, nor2, inverter = cells[:3]
            term, low, nxt = f"{prefix}_term", f"{prefix}_low", f"{prefix}_next"
            edits.extend([("create", term), ("create", low), ("create", nxt),
                          ("connect", nor3, "A", inputs[0]), ("connect", nor3, "B", inputs[1]), ("connect", nor3, "C", inputs[2]),
                          ("connect", nor3, "Y", term), ("connect", nor2, "A", old), ("connect", nor2, "B", term),
                          ("connect", nor2, "Y", low), ("connect", inverter, "A", low), ("connect", inverter, "Y", nxt),
                          ("connect", flop, "D", nxt)])
        for cell in cells:
            used.append((cell, island, flop))
        log(f"{flop}: {' '.join(cells)} in {island}, {math.dist(centres[island], near) / units:.1f} um from the cone")

    build(ANSWER_12, old_answer, answer_sources, "eco_answer_data_12")
    build(RDATA_8, old_rdata, rdata_sources, "eco_csr_rdata_8")

    # Check the new next states on the edited netlist
    # Bit 8 must now follow bit 9 with its own value and answer bit, and bit 12 its old next
    # state or the STATUS term.
    edited = netlist.edited(edits)
    new_rdata = edited.pin_net[(RDATA_8, "D")]
    rdata_order = sorted((edited.support(new_rdata) or set()) | {value(RDATA_8)} | set(ident_order))
    renamed = {value(RDATA_8): model_own, value(answer_synced(RDATA_8)): model_answer}
    if len(rdata_order) > MAX_SUPPORT:
        fail("the new cone of csr_rdata[8] is too large to evaluate")
    model_order = [renamed.get(name, name) for name in rdata_order]
    if edited.table(new_rdata, rdata_order) != netlist.table(model_next, model_order):
        fail(f"the new next state of {RDATA_8} does not follow {model}")
    new_answer = edited.pin_net[(ANSWER_12, "D")]
    check_order = old_order
    expected = old_table | widened
    if edited.table(new_answer, check_order) != expected:
        fail(f"the new next state of {ANSWER_12} is not the old one with the STATUS term")
    log("new next states checked: csr_rdata[8] follows csr_rdata[9], answer_data[12] adds the STATUS term")

    # Write the edits and the spares they use
    sizes = lef_sizes(arguments.lef)
    write_edits(arguments.map, "flow/eco_map.py", edits)
    write_spares(arguments.spares, "flow/eco_map.py",
                 [spare_line(cell, island, components[cell][0], components[cell][1], units, sizes, flop) for cell, island, flop in used])
    log(f"wrote {arguments.map} ({len(edits)} edits) and {arguments.spares} ({len(used)} spares)")


# Progress and failure messages of a script
def reporter(prefix):
    def log(message):
        print(f"{prefix}: {message}", flush=True)

    def fail(message):
        print(f"{prefix}: FAIL, {message}", flush=True)
        sys.exit(1)

    return log, fail


# Edits of a map: new nets, new cells beside their hints, and pins to connect
class Edits:
    def __init__(self, masters, units):
        self.masters, self.units = masters, units
        self.lines = []
        self.new_cells = 0

    def add(self, kind, name, near, connections):
        self.lines.append(("add", name, self.masters[kind], f"{near[0] / self.units:.3f}", f"{near[1] / self.units:.3f}"))
        for pin, net in connections:
            self.connect(name, pin, net)
        self.new_cells += 1

    def create(self, net):
        self.lines.append(("create", net))
        return net

    def connect(self, instance, pin, net):
        self.lines.append(("connect", instance, pin, net))


# Read a routed layout with the functions of its cells
def read_layout(path, liberty):
    components, nets, units = read_def(path)
    pins_section = Path(path).read_text().split("\nPINS ", 1)[1].split("\nEND PINS", 1)[0]
    cells = read_liberty(liberty)
    netlist = Netlist(components, nets, cells, dict(re.findall(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+)", pins_section)))
    return components, nets, units, cells, netlist


# Outlines of the cells in LEF, in um
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\n(?:(?!END).*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M):
            sizes[name] = (float(width), float(height))
    return sizes


# The map's edits, a braced list a line
def write_edits(path, generator, edits):
    with open(path, "w") as handle:
        handle.write(f"# Generated by {generator}: nets to create, then pins to connect, in order\n")
        for edit in edits:
            handle.write(" ".join("{" + word + "}" for word in edit) + "\n")


# A used spare: cell, island, master, outline in um, the flop it serves
def spare_line(cell, island, master, spot, units, sizes, flop):
    width, height = sizes[master]
    x, y = spot[0] / units, spot[1] / units
    return f"{cell} {island} {master} {x:.3f} {y:.3f} {x + width:.3f} {y + height:.3f} {flop}"


def write_spares(path, generator, lines):
    with open(path, "w") as handle:
        handle.write(f"# Generated by {generator}: spare cell, island, master, outline in um (x0 y0 x1 y1), flop it serves\n")
        for line in lines:
            handle.write(line + "\n")


def centre(spots):
    spots = [spot for spot in spots if spot]
    return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))


if __name__ == "__main__":
    main()
