#!/usr/bin/env python3
"""Netlist copy without some output ports of its top."""

import re
import sys


def drop_ports(text, top, names):
    start = re.search(r"\bmodule\s+\\?%s\b\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"drop_port: no module {top}")
    end = text.index(");", start.end())
    ports = [port.strip() for port in text[start.end():end].split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) != len(ports) - len(names):
        sys.exit(f"drop_port: {top} lacks some of {' '.join(names)}")
    head = text[:start.end()] + ",\n    ".join(kept) + text[end:]

    # Turn each dropped output into a wire, so that its drivers stay connected
    body_start = head.index(");", start.start()) + 2
    body = head[body_start:]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(name), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % name, body, count=1)
        if count != 1:
            sys.exit(f"drop_port: no output declaration of {name}")
    return head[:body_start] + body


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_port.py NETLIST TOP OUT PORT...")
    netlist, top, out, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(netlist) as source:
        text = source.read()
    with open(out, "w") as target:
        target.write(drop_ports(text, top, names))
    print(f"drop_port: {out} without {' '.join(names)}")


if __name__ == "__main__":
    main()
