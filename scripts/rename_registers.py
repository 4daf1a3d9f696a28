#!/usr/bin/env python3
"""Give flip-flops of a flat netlist the names of the registers they hold."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rename_registers.py IN.v OUT.v NAMES")
    source, target, names_file = sys.argv[1:]
    text = open(source).read()

    # Read the pairs of instance and register name
    pairs = []
    for line in open(names_file):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            sys.exit(f"rename_registers: FAIL, cannot read '{line.strip()}' in {names_file}")
        pairs.append(words)
    if not pairs:
        sys.exit(f"rename_registers: FAIL, {names_file} names no instance")

    # Rename each instance where it is declared
    for instance, register in pairs:
        if re.search(r"\\" + re.escape(register) + r" ", text):
            sys.exit(f"rename_registers: FAIL, {register} is already a name in {source}")
        declaration = re.compile(r"^(\s*\w+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"rename_registers: FAIL, {instance} is declared {count} times in {source}")
        print(f"rename_registers: {instance} is now {register}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
