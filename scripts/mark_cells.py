#!/usr/bin/env python3
"""Rings named cells on a layout picture saved at 0.1 um a pixel, centred on the die."""
import argparse
import re
import subprocess
import sys

UM_PER_PIXEL = 0.1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--picture", required=True, help="PNG of the whole die")
    parser.add_argument("--cells", nargs="+", required=True, help="instance names as the DEF writes them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--radius", type=float, default=5.0, help="ring radius in um")
    args = parser.parse_args()

    units = die = None
    places = {}
    wanted = set(args.cells)
    with open(args.def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            else:
                match = re.match(r"\s+- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and match.group(1) in wanted:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None or len(die) != 4:
        sys.exit("mark_cells: no units or die area in the DEF")
    missing = sorted(wanted - set(places))
    if missing:
        sys.exit(f"mark_cells: not in the DEF: {', '.join(missing)}")

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True)
    if size.returncode != 0:
        sys.exit(f"mark_cells: cannot read {args.picture}: {size.stderr.strip()}")
    width, height = (int(value) for value in size.stdout.split())
    die_w = (die[2] - die[0]) / units / UM_PER_PIXEL
    die_h = (die[3] - die[1]) / units / UM_PER_PIXEL
    margin_x, margin_y = (width - die_w) / 2, (height - die_h) / 2
    if margin_x < 0 or margin_y < 0 or abs(margin_x - margin_y) > 2:
        sys.exit(f"mark_cells: a {width} x {height} picture does not hold the die at {UM_PER_PIXEL} um a pixel "
                 f"with even margins ({margin_x:.1f}, {margin_y:.1f})")

    radius = args.radius / UM_PER_PIXEL
    draw = []
    for name, (x, y) in sorted(places.items()):
        px = margin_x + (x - die[0]) / units / UM_PER_PIXEL
        py = height - margin_y - (y - die[1]) / units / UM_PER_PIXEL
        draw += ["-draw", f"circle {px:.0f},{py:.0f} {px + radius:.0f},{py:.0f}"]
        print(f"mark_cells: {name} at {x / units:.3f} {y / units:.3f} um")
    result = subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "#ff00ff", "-strokewidth", "12",
                             *draw, args.out], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"mark_cells: convert failed: {result.stderr.strip()}")


if __name__ == "__main__":
    main()
