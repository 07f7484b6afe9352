#!/usr/bin/env python3
# Supply bump feed points for the top's IR-drop run

import argparse

PAD_UM = 16.0
POINTS_PER_PAD = 5


def bump_points(first_x, first_y, width, height, pitch):
    points = []
    x = first_x
    while x < width:
        y = first_y
        while y < height:
            # Spread the feed over the strap under the pad, since one point a bump overstates the drop.
            for step in range(POINTS_PER_PAD):
                offset = -PAD_UM / 2 + PAD_UM * (step + 0.5) / POINTS_PER_PAD
                if 0 < y + offset < height:
                    points.append((x, y + offset))
            y += pitch
        x += pitch
    return points


def main():
    parser = argparse.ArgumentParser(description="Print power.sources lines for signoff/ldpc_top.toml")
    parser.add_argument("--width", type=float, default=316.872)
    parser.add_argument("--height", type=float, default=408.78)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--vdd", type=float, nargs=2, default=[23.04, 35.54])
    parser.add_argument("--vss", type=float, nargs=2, default=[10.54, 10.54])
    arguments = parser.parse_args()
    print("# Written by scripts/bump_sources.py")
    for net, (x, y) in (("VDD", arguments.vdd), ("VSS", arguments.vss)):
        points = bump_points(x, y, arguments.width, arguments.height, arguments.pitch)
        text = ", ".join('["%s", %.2f, %.2f]' % (arguments.layer, px, py) for px, py in points)
        print("sources.%s = [%s]" % (net, text))


if __name__ == "__main__":
    main()
