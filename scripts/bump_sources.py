#!/usr/bin/env python3
# Supply bump feed points for the top's IR-drop run

import argparse
import math
import re
import sys

POINTS_PER_PAD = 5
RAILS = ("VDD", "VSS")


def strap_positions(first, strap_pitch, limit):
    positions = []
    position = first
    while position < limit:
        positions.append(position)
        position += strap_pitch
    return positions


def place_columns(straps, pitch, strap_pitch, width):
    # Try every strap phase of the bump pitch and keep the one whose farther die edge is nearest.
    best = None
    for phase in range(round(pitch / strap_pitch)):
        columns = straps[phase::round(pitch / strap_pitch)]
        if not columns:
            continue
        gaps = (columns[0], width - columns[-1])
        key = (max(gaps), abs(gaps[0] - gaps[1]))
        if best is None or key < best[0]:
            best = (key, columns)
    return best[1]


def place_rows(height, pitch, separation, pad):
    # Both rails take as many rows as fit with every pad on the die, and the pair is centred on it.
    count = math.floor((height - separation - pad) / pitch) + 1
    first = (height - (count - 1) * pitch - separation) / 2
    lower = [first + pitch * row for row in range(count)]
    upper = [row + separation for row in lower]
    return lower, upper


def pad_centre_x(column, pad, width):
    # A pad at the die edge moves inward and still covers its strap.
    return min(max(column, pad / 2), width - pad / 2)


def check_layout(bumps, arguments):
    pad = arguments.pad
    problems = []
    for rail, (columns, rows) in bumps.items():
        for column in columns:
            shift = abs(pad_centre_x(column, pad, arguments.width) - column)
            if shift > pad / 2 - arguments.strap_width / 2:
                problems.append("%s column %.2f: its pad moves off the strap by %.2f um" % (rail, column, shift))
        for row in rows:
            if row - pad / 2 < 0 or row + pad / 2 > arguments.height:
                problems.append("%s row %.2f puts a pad off the die" % (rail, row))
            rail_rows = arguments.vdd_row if rail == "VDD" else arguments.vss_row
            offset = (row - rail_rows) % arguments.row_pitch
            offset = min(offset, arguments.row_pitch - offset)
            if offset > pad / 2 - arguments.strap_width / 2:
                problems.append("%s row %.2f: its pad misses the rail's M8 rows by %.2f um" % (rail, row, offset))
    vdd_columns, vdd_rows = bumps["VDD"]
    vss_columns, vss_rows = bumps["VSS"]
    for vdd_x in vdd_columns:
        for vss_x in vss_columns:
            dx = abs(pad_centre_x(vdd_x, pad, arguments.width) - pad_centre_x(vss_x, pad, arguments.width))
            if dx >= pad:
                continue
            for vdd_y in vdd_rows:
                for vss_y in vss_rows:
                    if abs(vdd_y - vss_y) < pad:
                        problems.append("VDD pad (%.2f, %.2f) overlaps VSS pad (%.2f, %.2f)" % (vdd_x, vdd_y, vss_x, vss_y))
    return problems


def feed_points(columns, rows, pad, height):
    points = []
    for x in columns:
        for y in rows:
            # Spread the feed over the strap under the pad, since one point a bump overstates the drop.
            for step in range(POINTS_PER_PAD):
                offset = -pad / 2 + pad * (step + 0.5) / POINTS_PER_PAD
                if 0 < y + offset < height:
                    points.append((x, y + offset))
    return points


def update_toml(path, lines):
    with open(path) as handle:
        text = handle.read().split("\n")
    section = None
    output = []
    written = False
    for line in text:
        header = re.match(r"^\s*\[+([^\]]+)\]+\s*$", line)
        if header:
            section = header.group(1)
        if section == "power" and (line.startswith("sources.") or line.startswith("# Written by scripts/bump_sources.py")):
            if not written:
                output.extend(lines)
                written = True
            continue
        output.append(line)
    if not written:
        sys.exit("no [power] sources lines in %s" % path)
    with open(path, "w") as handle:
        handle.write("\n".join(output))


def main():
    parser = argparse.ArgumentParser(description="Print or update the power.sources lines of signoff/ldpc_top.toml")
    parser.add_argument("--width", type=float, default=316.872)
    parser.add_argument("--height", type=float, default=408.78)
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in both axes")
    parser.add_argument("--separation", type=float, default=25.0, help="rows of the two rails apart, in um")
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--strap-pitch", type=float, default=6.25, help="M9 straps of a rail")
    parser.add_argument("--strap-width", type=float, default=2.0, help="M8 rows and M9 straps")
    parser.add_argument("--vdd-strap", type=float, default=8.435, help="first VDD strap on M9 (x)")
    parser.add_argument("--vss-strap", type=float, default=5.31, help="first VSS strap on M9 (x)")
    parser.add_argument("--row-pitch", type=float, default=12.5, help="M8 rows of a rail")
    parser.add_argument("--vdd-row", type=float, default=6.99, help="first VDD row on M8 (y)")
    parser.add_argument("--vss-row", type=float, default=3.79, help="first VSS row on M8 (y)")
    parser.add_argument("--lower", choices=RAILS, default="VDD", help="rail of the southmost row")
    parser.add_argument("--update", metavar="TOML", help="replace the sources lines of this file")
    arguments = parser.parse_args()

    # Place the columns on each rail's M9 straps
    bumps = {}
    for rail in RAILS:
        first = arguments.vdd_strap if rail == "VDD" else arguments.vss_strap
        straps = strap_positions(first, arguments.strap_pitch, arguments.width)
        bumps[rail] = [place_columns(straps, arguments.pitch, arguments.strap_pitch, arguments.width)]

    # Place the rows, the two rails' rows apart by the separation
    lower, upper = place_rows(arguments.height, arguments.pitch, arguments.separation, arguments.pad)
    other = "VSS" if arguments.lower == "VDD" else "VDD"
    bumps[arguments.lower].append(lower)
    bumps[other].append(upper)

    # Check pads and report the edge gaps
    problems = check_layout(bumps, arguments)
    for rail in RAILS:
        columns, rows = bumps[rail]
        print("%s: columns %.2f ... %.2f (%d), rows %.2f ... %.2f (%d); edge gaps W %.2f E %.2f S %.2f N %.2f um"
              % (rail, columns[0], columns[-1], len(columns), rows[0], rows[-1], len(rows), columns[0],
                 arguments.width - columns[-1], rows[0], arguments.height - rows[-1]), file=sys.stderr)
    if problems:
        for problem in problems:
            print(problem, file=sys.stderr)
        sys.exit(1)

    # Write the feed points
    lines = ["# Written by scripts/bump_sources.py"]
    for rail in RAILS:
        columns, rows = bumps[rail]
        points = feed_points(columns, rows, arguments.pad, arguments.height)
        text = ", ".join('["%s", %.2f, %.2f]' % (arguments.layer, x, y) for x, y in points)
        lines.append("sources.%s = [%s]" % (rail, text))
    if arguments.update:
        update_toml(arguments.update, lines)
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
