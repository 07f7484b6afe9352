#!/usr/bin/env python3
"""Tie nets without wires on the held layers"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layers", nargs="+", default=["M1"], help="layers that no tie wire may use")
    parser.add_argument("--tie", default=r"TIE(LO|HI)x1_ASAP7_75t_\w+")
    arguments = parser.parse_args()

    # Find the tie cells
    ties = set()
    section = None
    nets = {}
    current = None
    with open(arguments.def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("COMPONENTS ", "NETS ")):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                if re.fullmatch(arguments.tie, words[2]):
                    ties.add(words[1])
            elif section == "NETS":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = [text]
                elif current:
                    nets[current].append(text)
                if text.endswith(";"):
                    current = None
    print(f"tie wires: {len(ties)} tie cells in {arguments.def_file}")

    # Look at each tie net's wires
    held = "|".join(re.escape(layer) for layer in arguments.layers)
    segment = re.compile(rf"(?:ROUTED|NEW)\s+({held})\s+(\([^)]*\)\s*(?:\([^)]*\)|RECT\s*\([^)]*\)))")
    checked = 0
    found = []
    for name, lines in nets.items():
        text = " ".join(lines)
        if not any(re.search(rf"\(\s*{re.escape(tie)}\s+\w+\s*\)", text) for tie in ties if tie in text):
            continue
        checked += 1
        for match in segment.finditer(text):
            found.append(f"{name}: {match.group(1)} {match.group(2)}")
    print(f"tie wires: {checked} tie nets, {len(found)} wires on {', '.join(arguments.layers)}")
    for item in found[:20]:
        print(f"  {item}")
    if checked == 0:
        sys.exit("tie wires: FAIL, no tie net found")
    if found:
        sys.exit("tie wires: FAIL")
    print("tie wires: PASS")


if __name__ == "__main__":
    main()
