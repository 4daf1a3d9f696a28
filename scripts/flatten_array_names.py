#!/usr/bin/env python3
"""Rename the registers of unpacked arrays in a netlist as packed arrays name them.

Release 1.1 keeps the tracker rows, links, skid entries, freed slots and counters
in unpacked arrays, whose register bits are named ARRAY[i][j]. Release 2.0 packs
them, and its bits are named ARRAY[i*W+j], where W is the width of an element.
The golden netlist takes the packed names, so that the comparison pairs the
registers by name. Every renamed register must exist in the candidate.
"""
import argparse
import re
import sys

ARRAYS = ("u_tracker.arrival_q", "u_tracker.lost_q", "u_queues.link_q", "u_output.skid_q",
          "u_csr.counters", "u_desc_ingest.freed_q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.golden).read()
    candidate = open(args.candidate).read()
    pattern = re.compile(r"\\(" + "|".join(re.escape(name) for name in ARRAYS) + r")\[(\d+)\]\[(\d+)\](\S*)")

    # Take each element's width from its highest bit
    widths = {}
    for match in pattern.finditer(text):
        base, bit = match.group(1), int(match.group(3))
        widths[base] = max(widths.get(base, 0), bit + 1)
    if set(widths) != set(ARRAYS):
        sys.exit(f"flatten_array_names: FAIL, arrays not found in {args.golden}: {sorted(set(ARRAYS) - set(widths))}")

    # Rename, and check each new name against the candidate
    missing = set()
    renamed = set()

    def flat(match):
        base, element, bit, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        name = f"\\{base}[{element * widths[base] + bit}]{rest}"
        if name not in candidate:
            missing.add(name)
        renamed.add(name)
        return name

    text = pattern.sub(flat, text)
    if missing:
        sys.exit(f"flatten_array_names: FAIL, {len(missing)} renamed registers are not in {args.candidate}, such as {sorted(missing)[0]}")
    open(args.output, "w").write(text)
    for base in ARRAYS:
        print(f"flatten_array_names: {base} elements of {widths[base]} bits")
    print(f"flatten_array_names: {len(renamed)} names renamed in {args.output}")


if __name__ == "__main__":
    main()
