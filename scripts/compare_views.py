#!/usr/bin/env python3
"""Clock-to-output of two Liberty views"""

import argparse
import re
import sys


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise ValueError("unbalanced Liberty group")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


# Take each output's edge arcs at the first slew and load of their tables, the later of rise and fall
def output_arcs(path):
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = text[pin.end():block_end(text, pin.end())]
        if not re.search(r'direction\s*:\s*"?output', body):
            continue
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            arc = body[timing.end():block_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', arc)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', arc)
            if not related or not kind or "edge" not in kind.group(1):
                continue
            values = []
            for table in ("cell_rise", "cell_fall"):
                match = re.search(table + r'\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([^"]+)"', arc, re.S)
                if match:
                    values.append(float(match.group(1).split(",")[0]))
            if not values:
                raise ValueError(f"{path}: {pin.group(1)} has an edge arc without a delay table")
            arcs[(pin.group(1), related.group(1).strip())] = max(values)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="Liberty view of the base revision")
    parser.add_argument("revised", help="Liberty view of the revised revision")
    args = parser.parse_args()

    print(f"compare views: reading {args.base} and {args.revised}")
    base = output_arcs(args.base)
    revised = output_arcs(args.revised)
    if not base:
        sys.exit(f"compare views: no clock-to-output arc in {args.base}")
    missing = sorted(set(base) ^ set(revised))
    for pin, clock in missing:
        print(f"compare views: arc {pin} from {clock} is in one view only")

    later = sorted(((revised[key] - base[key], key) for key in base if key in revised), reverse=True)
    print(f"compare views: {len(later)} arcs in both views")
    for delta, (pin, clock) in later[:5]:
        print(f"  {pin} from {clock}: {base[(pin, clock)]:.2f} to {revised[(pin, clock)]:.2f}, {delta:+.2f}")
    print(f"compare views: latest change {later[0][0]:+.2f}, earliest {later[-1][0]:+.2f}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
