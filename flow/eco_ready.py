#!/usr/bin/env python3
"""Cell map of the waiting-head change of release 2.4"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_map import Edits, centre, evaluate, read_layout, reporter, write_edits  # noqa: E402

# Registers of the beat selector's round-robin, the queues' requests and the reset
QUEUES = 16
QUEUE_FLOP = re.compile(r"u_queues\.g_queue\\\[(\d+)\\\]\.(bypass_q\\\[([01])\\\]|ready_q|lost_q)\$_\w+$")
ABOVE_FLOP = re.compile(r"u_selector\.above_q\\\[(\d+)\\\]\$_\w+$")
CREDIT_FLOP = re.compile(r"u_selector\.credit_q\$_\w+$")
RESET_FLOP = r"u_aclk_reset_sync.stage2$_DFF_P_"

# New cells
# The grant is the latest input of the queue's next states, so the gates it drives are SLVT.
CELL = {"inv": "INVx1_ASAP7_75t_R", "ready_inv": "INVx1_ASAP7_75t_SL", "nor3": "NOR3x1_ASAP7_75t_SL",
        "or3": "OR3x1_ASAP7_75t_SL", "and3": "AND3x1_ASAP7_75t_SL", "nand3": "NAND3x1_ASAP7_75t_SL",
        "ao21": "AO21x2_ASAP7_75t_SL", "oa21": "OA21x2_ASAP7_75t_SL", "reset_inv": "INVx1_ASAP7_75t_R"}

# Random patterns a net is judged on
PATTERNS = 1024


log, fail = reporter("eco_ready")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    arguments = parser.parse_args()

    log(f"reading {arguments.layout}")
    components, nets, units, cells, netlist = read_layout(arguments.layout, arguments.liberty)
    log(f"{len(components)} cells, {len(nets)} nets")

    def place(instance):
        return components[instance][1]

    def pin_net(instance, pin):
        if (instance, pin) not in netlist.pin_net:
            fail(f"{instance}/{pin} is not connected")
        return netlist.pin_net[(instance, pin)]

    def cell(name, master):
        if name not in components:
            fail(f"no cell {name}")
        if not components[name][0].startswith(master):
            fail(f"{name} is a {components[name][0]}, not a {master}")
        return name

    # Find the registers
    queue_flops, above = {}, {}
    credit = None
    for name in components:
        found = QUEUE_FLOP.match(name)
        if found:
            kind = "bypass" + found.group(3) if found.group(3) else found.group(2)
            queue_flops[(int(found.group(1)), kind)] = name
        found = ABOVE_FLOP.match(name)
        if found:
            above[int(found.group(1))] = name
        if CREDIT_FLOP.match(name):
            credit = name
    for queue in range(QUEUES):
        for kind in ("bypass0", "bypass1", "ready_q", "lost_q"):
            if (queue, kind) not in queue_flops:
                fail(f"no {kind} flop in queue {queue}")
    if credit is None or sorted(above) != list(range(QUEUES)):
        fail(f"the selector has {len(above)} of {QUEUES} above_q flops and {'a' if credit else 'no'} credit_q flop")

    # Draw the selector's registers and the reset at random
    # Every register gives its inverted output, so a variable holds the complement of its state.
    generator = random.Random(2404)
    full = (1 << PATTERNS) - 1
    state, symbols = {}, {}

    def variable(flop):
        name = f"{flop}/QN"
        if netlist.driver.get(pin_net(flop, "QN")) != (flop, "QN"):
            fail(f"{flop} does not drive its QN net")
        state[name] = generator.getrandbits(PATTERNS)
        symbols[name] = f"v{len(symbols)}"
        return full & ~state[name]

    def held(flop):
        return f"(not {symbols[flop + '/QN']})"

    request = []
    for queue in range(QUEUES):
        request.append(variable(queue_flops[(queue, "ready_q")]) | variable(queue_flops[(queue, "bypass0")])
                       | variable(queue_flops[(queue, "bypass1")]))
    above_value = [variable(above[queue]) for queue in range(QUEUES)]
    credit_value = variable(credit)

    # Work out the queues' synchronous reset, which the scan bypass takes from the port in test mode
    if RESET_FLOP not in components:
        fail(f"no register {RESET_FLOP}")
    synchronised = variable(RESET_FLOP)
    ports = {}
    for port in ("test_mode", "aresetn"):
        ports[port] = generator.getrandbits(PATTERNS)
        state[f"PIN/{port}"] = ports[port]
        symbols[f"PIN/{port}"] = f"v{len(symbols)}"
    reset = (ports["test_mode"] & ~ports["aresetn"]) | (~ports["test_mode"] & ~synchronised)
    reset &= full

    # Work out each queue's grant on the patterns
    masked = [request[queue] & above_value[queue] for queue in range(QUEUES)]
    any_masked = 0
    for value in masked:
        any_masked |= value
    pool = [(masked[queue] & any_masked) | (request[queue] & ~any_masked & full) for queue in range(QUEUES)]
    grant = []
    lower = 0
    for queue in range(QUEUES):
        grant.append(credit_value & pool[queue] & ~lower & full)
        lower |= pool[queue]

    # State the same in logic, for the proofs
    requests = [f"(or {held(queue_flops[(queue, 'ready_q')])} {held(queue_flops[(queue, 'bypass0')])} "
                f"{held(queue_flops[(queue, 'bypass1')])})" for queue in range(QUEUES)]
    masks = [f"(and {requests[queue]} {held(above[queue])})" for queue in range(QUEUES)]
    pools = [f"(ite (or {' '.join(masks)}) {masks[queue]} {requests[queue]})" for queue in range(QUEUES)]
    grant_logic = [f"(and {held(credit)} {pools[queue]} (not (or false {' '.join(pools[:queue])})))" for queue in range(QUEUES)]
    reset_logic = f"(ite {symbols['PIN/test_mode']} (not {symbols['PIN/aresetn']}) (not {held(RESET_FLOP)}))"

    # Read a cell function as logic
    def logic(function, inputs):
        tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()01]", function)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek():
            return tokens[position] if position < len(tokens) else None

        def factor():
            token = take()
            if token == "!":
                return f"(not {factor()})"
            if token == "(":
                inner = expression()
                take()
                return inner
            if token in ("0", "1"):
                return "true" if token == "1" else "false"
            return inputs[token]

        def term():
            parts = [factor()]
            while peek() in ("*", "&"):
                take()
                parts.append(factor())
            return parts[0] if len(parts) == 1 else f"(and {' '.join(parts)})"

        def expression():
            parts = [term()]
            while peek() in ("+", "|", "^"):
                operator = take()
                other = term()
                parts = [f"(xor {parts[0] if len(parts) == 1 else '(or ' + ' '.join(parts) + ')'} {other})"] \
                    if operator == "^" else parts + [other]
            return parts[0] if len(parts) == 1 else f"(or {' '.join(parts)})"

        return expression()

    # Prove that a net equals a function of the state, with the solver
    # The patterns only pick the candidates. A net that the solver does not prove is not taken.
    def proved(net, target, inverted):
        lines = [f"(declare-const {symbol} Bool)" for symbol in symbols.values()]
        names, order = {}, []

        def define(current):
            if current in names:
                return names[current]
            source = netlist.driver.get(current)
            variable_name = netlist.variable(current)
            if source is None or netlist.is_cut(source[0]):
                names[current] = symbols[variable_name]
                return names[current]
            instance, pin = source
            pins, _ = cells[components[instance][0]]
            inputs = {other: define(netlist.pin_net[(instance, other)]) for other, (direction, _) in pins.items()
                      if direction == "input" and (instance, other) in netlist.pin_net}
            names[current] = f"n{len(names)}"
            order.append(f"(define-fun {names[current]} () Bool {logic(pins[pin][1], inputs)})")
            return names[current]

        top = define(net)
        lines += order
        lines.append(f"(assert (not (= {top} {f'(not {target})' if inverted else target})))")
        lines.append("(check-sat)")
        result = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines), capture_output=True, text=True)
        return result.stdout.strip() == "unsat"

    # Value of a net on the patterns, or None where it reads another register
    values = {}

    def value(net):
        if net in values:
            return values[net]
        values[net] = None
        source = netlist.driver.get(net)
        name = netlist.variable(net)
        if source is None or netlist.is_cut(source[0]):
            found = state.get(name)
        else:
            instance, pin = source
            pins, _ = cells[components[instance][0]]
            inputs = {}
            for other, (direction, _) in pins.items():
                if direction != "input" or (instance, other) not in netlist.pin_net:
                    continue
                inputs[other] = value(netlist.pin_net[(instance, other)])
                if inputs[other] is None:
                    break
            else:
                found = evaluate(pins[pin][1], inputs, full)
                values[net] = found
                return found
            found = None
        values[net] = found
        return found

    # Nets in the fan-in of a net, through logic
    def cone(net, limit=20000):
        seen, stack = set(), [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = netlist.driver.get(current)
            if source is None or netlist.is_cut(source[0]):
                continue
            instance = source[0]
            pins, _ = cells[components[instance][0]]
            for other, (direction, _) in pins.items():
                if direction == "input" and (instance, other) in netlist.pin_net:
                    stack.append(netlist.pin_net[(instance, other)])
        return seen

    edits = Edits(CELL, units)
    add, create = edits.add, edits.create

    for queue in range(QUEUES):
        prefix = f"eco_queue_{queue}"
        ready, lost = queue_flops[(queue, "ready_q")], queue_flops[(queue, "lost_q")]

        # Find the next states of release 2.3
        ready_gate = cell(f"{prefix}_ready_ao", "AO221")
        lost_gate = cell(f"{prefix}_lost_aoi", "AOI221")
        ready_next, lost_next = pin_net(ready_gate, "Y"), pin_net(lost_gate, "Y")
        if pin_net(ready, "D") != ready_next or pin_net(lost, "D") != lost_next:
            fail(f"the ready or lost flop of queue {queue} is not driven by its gate of release 2.3")
        chosen = pin_net(ready_gate, "C")

        # Find the queue's grant and reset in the fan-in of the chosen candidate
        # The net nearest the ready flop is taken, in the polarity that saves an inverter if any.
        def nearest(target, logic_target, what, inverted_first):
            matches = []
            for net in cone(chosen):
                found = value(net)
                if found == target:
                    matches.append((net, False))
                elif found == full & ~target:
                    matches.append((net, True))
            if not matches:
                fail(f"no net of queue {queue}'s candidate carries its {what}")

            def distance(match):
                driver = netlist.driver[match[0]][0]
                spot = place(driver) if driver != "PIN" else place(ready)
                return (match[1] != inverted_first, abs(spot[0] - place(ready)[0]) + abs(spot[1] - place(ready)[1]))

            for net, inverted in sorted(matches, key=distance):
                if proved(net, logic_target, inverted):
                    log(f"queue {queue}: {what} on {net}{' inverted' if inverted else ''}, proved, "
                        f"{len(matches)} nets match on the patterns")
                    return net, inverted
                log(f"queue {queue}: {net} matches the {what} on the patterns but is not proved equal")
            fail(f"no net of queue {queue}'s candidate is proved to carry its {what}")

        grant_net, inverted = nearest(grant[queue], grant_logic[queue], "grant", False)
        reset_net, reset_inverted = nearest(reset, reset_logic, "reset", True)

        # Build the waiting term
        # waiting = ready_q & !lost_q & !grant, from the flops' inverted outputs
        near = centre([place(ready), place(lost), place(ready_gate)])
        waiting, waiting_n = create(f"{prefix}_waiting"), create(f"{prefix}_waiting_n")
        if not inverted:
            lost_q = create(f"{prefix}_lost_q")
            add("inv", f"{prefix}_lost_q_inv", place(lost), [("A", pin_net(lost, "QN")), ("Y", lost_q)])
            terms = [("A", pin_net(ready, "QN")), ("B", lost_q), ("C", grant_net)]
            add("nor3", f"{prefix}_waiting_nor", near, terms + [("Y", waiting)])
            add("or3", f"{prefix}_waiting_or", near, terms + [("Y", waiting_n)])
        else:
            ready_q = create(f"{prefix}_ready_q")
            add("ready_inv", f"{prefix}_ready_q_inv", place(ready), [("A", pin_net(ready, "QN")), ("Y", ready_q)])
            terms = [("A", ready_q), ("B", pin_net(lost, "QN")), ("C", grant_net)]
            add("and3", f"{prefix}_waiting_and", near, terms + [("Y", waiting)])
            add("nand3", f"{prefix}_waiting_nand", near, terms + [("Y", waiting_n)])

        # Keep a waiting head ready outside reset, and not lost unless its candidate is ready by itself
        # The old next states already hold reset, so the lost flop needs no reset term.
        if reset_inverted:
            running = reset_net
        else:
            running = create(f"{prefix}_running")
            add("reset_inv", f"{prefix}_running_inv", near, [("A", reset_net), ("Y", running)])
        ready_held, lost_held = create(f"{prefix}_ready_held"), create(f"{prefix}_lost_held")
        add("ao21", f"{prefix}_ready_ao21", place(ready), [("A1", waiting), ("A2", running), ("B", ready_next), ("Y", ready_held)])
        add("oa21", f"{prefix}_lost_oa", place(lost), [("A1", waiting_n), ("A2", chosen), ("B", lost_next), ("Y", lost_held)])
        edits.connect(ready, "D", ready_held)
        edits.connect(lost, "D", lost_held)

    write_edits(arguments.map, "flow/eco_ready.py", edits.lines)
    log(f"wrote {arguments.map} ({len(edits.lines)} edits, {edits.new_cells} new cells)")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
