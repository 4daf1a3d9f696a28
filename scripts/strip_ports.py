#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN.v OUT.v PORT [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    # Find the module header
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("strip_ports: FAIL, no module header in " + source)
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if port not in names:
            sys.exit(f"strip_ports: FAIL, {port} is not a port of {source}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: FAIL, no output declaration of {port}")
        print(f"strip_ports: {port} is now a wire")

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
