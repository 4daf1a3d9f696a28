#!/usr/bin/env python3
"""Hold padding of an ECO with spare cells.

'pad' reads the map of an ECO, the spares that it uses, the slack report of its assembled layout
and the layout it starts from. Each changed flip-flop whose hold slack lies under the floor in any
scene gets a free spare delay cell (or a spare buffer) of the nearest island in front of its D pin:
the map gains one net and three connections for it, and the list of used spares gains the cell.
No cell is added. 'check' compares the slack reports before and after the padding: each padded
flip-flop must meet the floor in every scene, and every flip-flop must still meet setup.
"""

import argparse
import math
import re
import sys

from eco_map import lef_sizes, spare_line, write_edits, write_spares

# Spare cells that may pad hold, in order of choice
PAD_KINDS = ["HB1xp67", "BUFx2"]

# Key of each scene's worst slack in a report
WORST = "worst of the scene"


def log(message):
    print(f"eco_pad: {message}", flush=True)


def fail(message):
    print(f"eco_pad: FAIL, {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Lines of a file with their numbers, comments and blank lines left out
def lines_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.strip() and not line.startswith("#"):
                yield number, line.rstrip("\n")


# Edits of the map: each line is a list of braced words
def read_map(path):
    edits = []
    for number, line in lines_of(path):
        words = re.findall(r"\{([^{}]*)\}", line)
        if not words or words[0] not in ("create", "connect") or len(words) != (2 if words[0] == "create" else 4):
            fail(f"{path}:{number}: unparsed line: {line}")
        edits.append(words)
    if not edits:
        fail(f"{path} holds no edit")
    return edits


# Used spares: cell, island, master, outline, flop
def read_spares(path):
    used = [(number, line.split()) for number, line in lines_of(path)]
    for number, words in used:
        if len(words) != 8:
            fail(f"{path}:{number}: unparsed line: {' '.join(words)}")
    return [words for _, words in used]


# Slack report of the ECO stage: scene, flop, setup and hold at its D pin
def read_slacks(path):
    slacks = {}
    flop_line = re.compile(r"^(\w+)\s+(\S+)\s+setup\s+(\S+) ps\s+hold\s+(\S+) ps$")
    scene_line = re.compile(r"^(\w+)\s+setup\s+(\S+) ps\s+hold\s+(\S+) ps$")
    for number, line in lines_of(path):
        match = scene_line.match(line)
        if match:
            scene, setup, hold = match.groups()
            name = WORST
        else:
            match = flop_line.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line}")
            scene, name, setup, hold = match.groups()
        values = []
        for text in (setup, hold):
            if text == "untimed":
                values.append(None)
            else:
                try:
                    values.append(float(text))
                except ValueError:
                    fail(f"{path}:{number}: unparsed slack {text}")
        slacks.setdefault(name, {})[scene] = tuple(values)
    return slacks


# Places and masters of the layout's cells
def read_places(path):
    places, units, inside = {}, 1000, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] == "-":
                spot = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                places[words[1]] = (words[2], (int(spot.group(1)), int(spot.group(2))) if spot else None)
    if not places:
        fail(f"{path} has no placed cell")
    return places, units


def worst_hold(scenes):
    holds = [hold for _, hold in scenes.values() if hold is not None]
    return min(holds) if holds else None


def pad(arguments):
    edits = read_map(arguments.map)
    used = read_spares(arguments.spares)
    slacks = read_slacks(arguments.timing)
    places, units = read_places(arguments.layout)

    # The changed flops and the net at each D pin, as the map leaves it
    d_net = {}
    for edit in edits:
        if edit[0] == "connect" and edit[2] == "D":
            d_net[edit[1]] = edit[3]
    if not d_net:
        fail(f"{arguments.map} changes no D pin")
    taken = {words[0] for words in used}
    free = {}
    for name, (master, spot) in places.items():
        for kind in PAD_KINDS:
            if name.startswith("spare_") and master.startswith(kind + "_") and name not in taken and spot:
                free.setdefault(kind, []).append(name)

    added = []
    if WORST not in slacks:
        fail(f"{arguments.timing} has no worst slack of a scene")
    for flop, net in d_net.items():
        scenes = slacks.get(plain(flop))
        if scenes is None:
            fail(f"{arguments.timing} has no slack of {plain(flop)}")
        hold = worst_hold(scenes)
        if hold is None:
            fail(f"{plain(flop)} has no timed hold")
        if hold >= arguments.floor:
            log(f"{plain(flop)}: hold {hold:.1f} ps, at or over the floor of {arguments.floor:g} ps")
            continue
        if flop not in places or not places[flop][1]:
            fail(f"{plain(flop)} is not placed in {arguments.layout}")
        spot = places[flop][1]
        choice = None
        for kind in PAD_KINDS:
            cells = [cell for cell in free.get(kind, []) if cell not in taken]
            if cells:
                choice = min(cells, key=lambda cell: (math.dist(places[cell][1], spot), cell))
                break
        if choice is None:
            fail(f"no free spare of {', '.join(PAD_KINDS)} is left for {plain(flop)}")
        taken.add(choice)
        pad_net = "eco_pad_" + re.sub(r"\W+", "_", plain(flop).split("$")[0]).strip("_")
        edits.extend([["create", pad_net], ["connect", choice, "A", net], ["connect", choice, "Y", pad_net],
                      ["connect", flop, "D", pad_net]])
        master, place = places[choice]
        island = "_".join(choice.split("_")[:2])
        added.append((choice, island, master, place, flop))
        log(f"{plain(flop)}: hold {hold:.1f} ps under the floor of {arguments.floor:g} ps, padded with {choice}, "
            f"{math.dist(places[choice][1], spot) / units:.1f} um away")
    if arguments.require and not added:
        fail(f"no changed flop has hold under the floor of {arguments.floor:g} ps, so nothing was padded")

    sizes = lef_sizes(arguments.lef)
    missing = sorted({master for _, _, master, _, _ in added} - set(sizes))
    if missing:
        fail(f"no LEF size of {', '.join(missing)}")
    write_edits(arguments.out_map, "flow/eco_pad.py", edits)
    write_spares(arguments.out_spares, "flow/eco_pad.py", [" ".join(words) for words in used] +
                 [spare_line(cell, island, master, spot, units, sizes, flop) for cell, island, master, spot, flop in added])
    log(f"{len(added)} flops padded; wrote {arguments.out_map} and {arguments.out_spares}")


def check(arguments):
    before = read_slacks(arguments.before)
    after = read_slacks(arguments.after)
    padded = [plain(words[7]) for words in read_spares(arguments.spares)
              if any(words[2].startswith(kind + "_") for kind in PAD_KINDS)]
    if not padded:
        fail(f"{arguments.spares} names no pad")
    misses = 0
    for flop, scenes in sorted(after.items()):
        if flop not in before:
            fail(f"{arguments.before} has no slack of {flop}")
        if set(scenes) != set(before[flop]):
            fail(f"the scenes of {flop} differ between the reports")
        for scene in sorted(scenes):
            setup, hold = scenes[scene]
            old_setup, old_hold = before[flop][scene]
            if None in (setup, hold, old_setup, old_hold):
                fail(f"{flop} is untimed in {scene}")
            line = f"{scene:<9} {flop:<34} hold {old_hold:8.1f} -> {hold:8.1f} ps  setup {old_setup:8.1f} -> {setup:8.1f} ps"
            if flop == WORST:
                if setup < 0 or hold < 0:
                    log(f"MISS {line}, under 0")
                    misses += 1
                else:
                    log(f"PASS {line}")
            elif flop in padded and hold < arguments.floor:
                log(f"MISS {line}, floor {arguments.floor:g} ps")
                misses += 1
            elif setup < 0:
                log(f"MISS {line}, setup under 0")
                misses += 1
            else:
                log(f"PASS {line}")
    if misses:
        fail(f"{misses} slacks of the padded layout miss")
    log(f"PASS, {len(padded)} flops padded with spares meet hold of {arguments.floor:g} ps in every scene")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    padding = commands.add_parser("pad")
    padding.add_argument("--def", dest="layout", required=True, help="layout the ECO starts from")
    padding.add_argument("--map", required=True)
    padding.add_argument("--spares", required=True)
    padding.add_argument("--timing", required=True, help="slack report of the assembled ECO")
    padding.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the outlines of the spares")
    padding.add_argument("--floor", type=float, required=True, help="hold slack wanted at each changed flop, in ps")
    padding.add_argument("--require", action="store_true", help="fail when no flop needs a pad")
    padding.add_argument("--out-map", required=True)
    padding.add_argument("--out-spares", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--before", required=True)
    checking.add_argument("--after", required=True)
    checking.add_argument("--spares", required=True, help="used spares of the padded layout")
    checking.add_argument("--floor", type=float, required=True)
    arguments = parser.parse_args()
    pad(arguments) if arguments.command == "pad" else check(arguments)


if __name__ == "__main__":
    main()
