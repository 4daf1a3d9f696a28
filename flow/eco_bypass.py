#!/usr/bin/env python3
"""Cell map of the bypass change of release 2.3"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_map import Edits, centre, lef_sizes, read_layout, spare_line, write_edits, write_spares  # noqa: E402

# Hand-off valid flops of the two channels and the queue flops whose next states change
VALID = r"u_ingress{channel}.handoff_valid$_SDFF_PP0_"
QUEUE_FLOP = re.compile(r"u_queues\.g_queue\\\[(\d+)\\\]\.(bypass_q\\\[([01])\\\]|ready_q|lost_q)\$_\w+$")
QUEUES = 16

# New cells
# The gates behind the bypass flops' next states are on the queues' slowest paths, so they are SLVT.
CELL = {"and": "AND2x2_ASAP7_75t_R", "nand": "NAND2x1_ASAP7_75t_R", "inv": "INVx1_ASAP7_75t_R",
        "fast_inv": "INVx1_ASAP7_75t_SL", "ao221": "AO221x2_ASAP7_75t_SL", "aoi221": "AOI221x1_ASAP7_75t_SL"}
BUFFERS = ("BUF", "INV", "HB")


def log(message):
    print(f"eco_bypass: {message}", flush=True)


def fail(message):
    print(f"eco_bypass: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the outlines of the spares")
    parser.add_argument("--used", required=True, help="spares that earlier changes took")
    parser.add_argument("--map", required=True)
    parser.add_argument("--spares", required=True)
    arguments = parser.parse_args()

    log(f"reading {arguments.layout}")
    components, nets, units, cells, netlist = read_layout(arguments.layout, arguments.liberty)
    log(f"{len(components)} cells, {len(nets)} nets")
    sinks, outputs = {}, {}
    for (instance, pin), net in netlist.pin_net.items():
        if instance == "PIN":
            continue
        if netlist.direction(instance, pin) == "input":
            sinks.setdefault(net, []).append((instance, pin))
        else:
            outputs.setdefault(instance, net)

    def master(instance):
        return components[instance][0]

    def place(instance):
        return components[instance][1]

    def pin_net(instance, pin):
        if (instance, pin) not in netlist.pin_net:
            fail(f"{instance}/{pin} is not connected")
        return netlist.pin_net[(instance, pin)]

    def output(instance):
        if instance not in outputs:
            fail(f"{instance} drives no net")
        return outputs[instance]

    # Find the changed queue flops
    queue_flops = {}
    for name in components:
        found = QUEUE_FLOP.match(name)
        if found:
            kind = "bypass" + found.group(3) if found.group(3) else found.group(2)
            queue_flops[(int(found.group(1)), kind)] = name
    for queue in range(QUEUES):
        for kind in ("bypass0", "bypass1", "ready_q", "lost_q"):
            if (queue, kind) not in queue_flops:
                fail(f"no {kind} flop in queue {queue}")
    bypass_flops = {queue_flops[(queue, f"bypass{channel}")]: channel for queue in range(QUEUES) for channel in (0, 1)}

    # Registers reached from a gate through logic
    reach_memo = {}

    def reach(instance):
        if instance in reach_memo:
            return reach_memo[instance]
        reach_memo[instance] = set()
        found = set()
        for sink, pin in sinks.get(output(instance), []):
            if netlist.is_cut(sink):
                found.add(sink)
            else:
                found |= reach(sink)
        reach_memo[instance] = found
        return found

    # Walk the buffer tree of a net down to its gate pins, with the polarity of each
    def leaves(net, inverted):
        found = []
        for sink, pin in sinks.get(net, []):
            if not netlist.is_cut(sink) and master(sink).startswith(BUFFERS):
                found += leaves(output(sink), inverted ^ master(sink).startswith("INV"))
            else:
                found.append((sink, pin, inverted))
        return found

    # Registers that a pin of the tree reaches
    def registers(sink):
        return {sink} if netlist.is_cut(sink) else reach(sink)

    # Root of a clock pin's tree: the first cell up the tree that is not a buffer
    def clock_root(instance):
        net = pin_net(instance, "CLK")
        while True:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PIN" or not master(driver[0]).startswith(BUFFERS) or "ICG" in master(driver[0]):
                return driver
            net = pin_net(driver[0], "A")

    used = set()
    for line in Path(arguments.used).read_text().splitlines():
        if line and not line.startswith("#"):
            used.add(line.split()[0])

    edits = Edits(CELL, units)
    add, create = edits.add, edits.create
    placed = []
    spares = []

    # Split each hand-off valid tree
    # The gate pins whose registers are all bypass flops are the tags' matches, which take the
    # valid or seen flag. Every other pin keeps the valid flag alone.
    valid_n, match, match_n, seen, valid = {}, {}, {}, {}, {}
    taken = set()
    for channel in (0, 1):
        flop = VALID.format(channel=channel)
        if flop not in components:
            fail(f"no register {flop}")
        valid_n[channel] = pin_net(flop, "QN")
        matches = []

        # Take a gate pin, or a buffer whose whole tree serves the matches, as one move
        def split(net, inverted):
            for sink, pin in sinks.get(net, []):
                buffer = not netlist.is_cut(sink) and master(sink).startswith(BUFFERS)
                below = leaves(output(sink), inverted ^ master(sink).startswith("INV")) if buffer else [(sink, pin, inverted)]
                reached = set().union(*(registers(leaf) for leaf, _, _ in below)) if below else set()
                bypass = {register for register in reached if register in bypass_flops}
                if bypass and bypass == reached:
                    if {bypass_flops[register] for register in bypass} != {channel}:
                        fail(f"{sink}/{pin} on the valid tree of channel {channel} reaches the other channel's bypass flops")
                    matches.append((sink, pin, inverted))
                elif buffer:
                    split(output(sink), inverted ^ master(sink).startswith("INV"))
                elif bypass:
                    fail(f"{sink}/{pin} on the valid tree of channel {channel} reaches bypass flops and others")

        split(valid_n[channel], True)
        reached = set().union(*(registers(sink) for sink, _, _ in matches)) if matches else set()
        missing = [flop_name for flop_name, owner in bypass_flops.items() if owner == channel and flop_name not in reached]
        if missing:
            fail(f"{len(missing)} bypass flops of channel {channel} are not reached from its valid tree, {missing[0]} first")
        near = centre([place(sink) for sink, _, _ in matches])
        log(f"channel {channel}: {len(matches)} pins move to the match flag, centre at ({near[0] / units:.1f}, {near[1] / units:.1f}) um")

        # Take the nearest free spare flop on the root of the valid flop's tree
        root = clock_root(flop)
        candidates = [name for name in components if re.match(r"spare_\d+_SDFHx1_\d+$", name)
                      and name not in used and name not in taken and clock_root(name) == root]
        if not candidates:
            fail(f"no free spare flop on the tree of {flop}")
        spare = min(candidates, key=lambda name: math.dist(place(name), near))
        taken.add(spare)
        island = re.match(r"(spare_\d+)_", spare).group(1)
        spares.append((spare, island, f"u_queues.handoff_seen_q[{channel}]"))
        log(f"channel {channel}: seen flag in {spare}, {math.dist(place(spare), near) / units:.1f} um from the centre")

        # Build the flags
        prefix = f"eco_handoff_{channel}"
        valid[channel] = create(f"{prefix}_valid")
        seen[channel] = create(f"{prefix}_seen")
        match[channel] = create(f"{prefix}_match")
        match_n[channel] = create(f"{prefix}_match_n")
        seen_n = pin_net(spare, "QN")
        edits.connect(spare, "D", valid[channel])
        add("inv", f"{prefix}_valid_inv", place(flop), [("A", valid_n[channel]), ("Y", valid[channel])])
        add("inv", f"{prefix}_seen_inv", near, [("A", seen_n), ("Y", seen[channel])])
        add("nand", f"{prefix}_match_nand", near, [("A", valid_n[channel]), ("B", seen_n), ("Y", match[channel])])
        add("and", f"{prefix}_match_and", near, [("A", valid_n[channel]), ("B", seen_n), ("Y", match_n[channel])])

        # Move the match pins onto the valid or seen flag
        for sink, pin, inverted in matches:
            edits.connect(sink, pin, match_n[channel] if inverted else match[channel])
        placed.append(spare)

    # Split each queue's next states
    # The old next state of a bypass flop, with the valid or seen flag in its matches, is masked
    # by the valid flag for the bypass and by the seen flag for a slice read. Its driver is on
    # the queue's slowest path, so it takes one gate input in each new cell, placed beside it.
    for queue in range(QUEUES):
        prefix = f"eco_queue_{queue}"
        old = {channel: pin_net(queue_flops[(queue, f"bypass{channel}")], "D") for channel in (0, 1)}
        drivers = [place(netlist.driver[old[channel]][0]) for channel in (0, 1)]
        ready, lost = queue_flops[(queue, "ready_q")], queue_flops[(queue, "lost_q")]
        for channel in (0, 1):
            flop = queue_flops[(queue, f"bypass{channel}")]
            nxt = create(f"{prefix}_bypass_{channel}")
            add("and", f"{prefix}_bypass_{channel}_and", place(flop), [("A", old[channel]), ("B", valid[channel]), ("Y", nxt)])
            edits.connect(flop, "D", nxt)
        ready_next, lost_next, lost_old_n = create(f"{prefix}_ready"), create(f"{prefix}_lost"), create(f"{prefix}_lost_n")
        add("ao221", f"{prefix}_ready_ao", centre(drivers + [place(ready)]),
            [("A1", old[0]), ("A2", seen[0]), ("B1", old[1]), ("B2", seen[1]), ("C", pin_net(ready, "D")), ("Y", ready_next)])
        add("fast_inv", f"{prefix}_lost_inv", place(lost), [("A", pin_net(lost, "D")), ("Y", lost_old_n)])
        add("aoi221", f"{prefix}_lost_aoi", centre(drivers + [place(lost)]),
            [("A1", old[0]), ("A2", seen[0]), ("B1", old[1]), ("B2", seen[1]), ("C", lost_old_n), ("Y", lost_next)])
        edits.connect(ready, "D", ready_next)
        edits.connect(lost, "D", lost_next)

    # Write the edits and the spares they use
    sizes = lef_sizes(arguments.lef)
    write_edits(arguments.map, "flow/eco_bypass.py", edits.lines)
    write_spares(arguments.spares, "flow/eco_bypass.py",
                 [spare_line(cell, island, master(cell), place(cell), units, sizes, flop) for cell, island, flop in spares])
    log(f"wrote {arguments.map} ({len(edits.lines)} edits, {edits.new_cells} new cells) and {arguments.spares} ({len(spares)} spares)")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
