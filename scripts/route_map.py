#!/usr/bin/env python3
"""Congestion map of a global route, from its guides.

Each guide box holds one track of its layer in every gcell that it covers.
The capacity of a gcell is the layer's tracks across it, less those that a
macro or a supply strap of the DEF takes. The report gives each layer's use,
the fullest tiles, and the use of M4 to M7 in a strip along each die edge;
the picture shows the fullest layer of each tile.
"""

import argparse
import re
import struct
import sys
import zlib

# Layer direction and track pitch (um) of the kit's routing grid.
LAYERS = {"M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048),
          "M6": ("H", 0.064), "M7": ("V", 0.064)}
MACRO_LAYERS = ("M1", "M2", "M3", "M4")   # the fakerams block these
EDGE_LAYERS = ("M4", "M5", "M6", "M7")


class MapError(Exception):
    pass


def read_def(path):
    """Die box, database units, the macros' boxes and the supply straps on M5 to M7."""
    units = die = None
    macros = []
    straps = []
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram7_128x64": (16.72, 21.6),
             "fakeram7_64x256": (33.25, 46.8), "fakeram7_256x32": (8.36, 42.0)}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise MapError(f"{path}: cannot read the place of macro {words[1]}")
                x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                w, h = sizes[words[2]]
                if orient in ("E", "W", "FE", "FW"):
                    w, h = h, w
                macros.append((x, y, x + round(w * units), y + round(h * units)))
            elif section == "SPECIALNETS":
                for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (M[5-7]) (\d+) \+ SHAPE STRIPE ((?:\( [^)]*\) ?)+)", line):
                    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", rest)
                    if len(points) < 2:
                        continue
                    (x1, y1), (x2, y2) = points[0], points[1]
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                    half = int(width) // 2
                    straps.append((layer, min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                                   max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0)))
    if units is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    if not macros:
        raise MapError(f"{path}: no macros found")
    return units, die, macros, straps


def read_guides(path):
    boxes = []
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if net is None:
                    raise MapError(f"{path}:{number}: box list without a net")
            elif words == [")"]:
                net = None
            elif len(words) == 1:
                net = words[0]
            elif len(words) == 5 and net is not None:
                try:
                    x1, y1, x2, y2 = (int(value) for value in words[:4])
                except ValueError:
                    raise MapError(f"{path}:{number}: cannot read {line.strip()}")
                boxes.append((words[4], x1, y1, x2, y2))
            else:
                raise MapError(f"{path}:{number}: cannot read {line.strip()}")
    if not boxes:
        raise MapError(f"{path}: no guides")
    return boxes


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(use):
    """Blue under 50 %, through green and yellow to red at 100 % and white above."""
    if use > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 10, 60)), (0.5, (20, 120, 200)), (0.7, (40, 200, 60)), (0.85, (240, 220, 30)),
             (1.0, (230, 30, 30))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if use <= high:
            t = (use - low) / (high - low)
            return tuple(round(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed stage, for die, macros, straps")
    parser.add_argument("--guides", required=True, help="global route guides")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--png", help="picture of the fullest layer in each tile")
    parser.add_argument("--tile", type=float, default=2.28, help="tile of the map and the report, um")
    parser.add_argument("--strip", type=float, default=10.0, help="width of each edge strip, um")
    args = parser.parse_args()

    try:
        units, die, macros, straps = read_def(args.def_file)
        boxes = read_guides(args.guides)
    except (MapError, OSError) as error:
        print(f"route_map: {error}", file=sys.stderr)
        return 1

    gcell = min(x2 - x1 for _, x1, _, x2, _ in boxes if x2 > x1)
    cols = -(-(die[2] - die[0]) // gcell)
    rows = -(-(die[3] - die[1]) // gcell)
    demand = {layer: [[0] * cols for _ in range(rows)] for layer in LAYERS}
    # A box one gcell long in its layer's direction is a via or a pin's
    # access and takes no track across a gcell edge.
    for layer, x1, y1, x2, y2 in boxes:
        if layer not in LAYERS:
            continue
        span = (x2 - x1) if LAYERS[layer][0] == "H" else (y2 - y1)
        if span <= gcell:
            continue
        for row in range(max(0, (y1 - die[1]) // gcell), min(rows, -(-(y2 - die[1]) // gcell))):
            line = demand[layer][row]
            for col in range(max(0, (x1 - die[0]) // gcell), min(cols, -(-(x2 - die[0]) // gcell))):
                line[col] += 1

    # Capacity: tracks across the gcell, less the blocked share.
    def blocked_share(col, row, shapes):
        gx1, gy1 = die[0] + col * gcell, die[1] + row * gcell
        gx2, gy2 = gx1 + gcell, gy1 + gcell
        area = 0
        for x1, y1, x2, y2 in shapes:
            dx = min(x2, gx2) - max(x1, gx1)
            dy = min(y2, gy2) - max(y1, gy1)
            if dx > 0 and dy > 0:
                area += dx * dy
        return min(1.0, area / (gcell * gcell))

    macro_cells = {}
    for x1, y1, x2, y2 in macros:
        for row in range(max(0, (y1 - die[1]) // gcell), min(rows, -(-(y2 - die[1]) // gcell))):
            for col in range(max(0, (x1 - die[0]) // gcell), min(cols, -(-(x2 - die[0]) // gcell))):
                macro_cells[(col, row)] = blocked_share(col, row, macros)
    strap_cells = {layer: {} for layer in ("M5", "M6", "M7")}
    for layer, x1, y1, x2, y2 in straps:
        for row in range(max(0, (y1 - die[1]) // gcell), min(rows, -(-(y2 - die[1]) // gcell))):
            for col in range(max(0, (x1 - die[0]) // gcell), min(cols, -(-(x2 - die[0]) // gcell))):
                strap_cells[layer].setdefault((col, row), []).append((x1, y1, x2, y2))

    size = gcell / units
    capacity = {}
    for layer, (_, pitch) in LAYERS.items():
        tracks = size / pitch
        grid = [[tracks] * cols for _ in range(rows)]
        if layer in MACRO_LAYERS:
            # A gcell that a macro covers even in part counts as blocked,
            # with the pin access guides at the macro's edge left out.
            for (col, row), share in macro_cells.items():
                grid[row][col] = 0.0
                demand[layer][row][col] = 0
        if layer in strap_cells:
            for (col, row), shapes in strap_cells[layer].items():
                grid[row][col] = tracks * (1.0 - blocked_share(col, row, shapes))
        capacity[layer] = grid

    # Tiles of the report, each a square of whole gcells.
    step = max(1, round(args.tile * units / gcell))
    tile_cols, tile_rows = -(-cols // step), -(-rows // step)
    tile_use = {}
    for layer in LAYERS:
        grid = [[0.0] * tile_cols for _ in range(tile_rows)]
        for trow in range(tile_rows):
            for tcol in range(tile_cols):
                d = c = 0.0
                for row in range(trow * step, min(rows, (trow + 1) * step)):
                    for col in range(tcol * step, min(cols, (tcol + 1) * step)):
                        d += demand[layer][row][col]
                        c += capacity[layer][row][col]
                grid[trow][tcol] = d / c if c > 0.5 else (0.0 if d == 0 else 9.99)
        tile_use[layer] = grid

    lines = [f"congestion map of {args.guides}", f"gcell {size:.3f} um, tile {step * size:.2f} um, "
             f"{tile_cols} x {tile_rows} tiles", "", "layer   demand   capacity   use"]
    for layer in LAYERS:
        d = sum(map(sum, demand[layer]))
        c = sum(map(sum, capacity[layer]))
        lines.append(f"{layer:5s} {d:9d} {c:10.0f} {100 * d / c:6.1f} %")

    fullest = sorted(((tile_use[layer][trow][tcol], layer, tcol, trow) for layer in LAYERS
                      for trow in range(tile_rows) for tcol in range(tile_cols)), reverse=True)[:10]
    lines += ["", "fullest tiles (use, layer, x and y of the tile's lower left corner in um)"]
    for use, layer, tcol, trow in fullest:
        lines.append(f"  {100 * use:6.1f} %  {layer}  {tcol * step * size:7.2f} {trow * step * size:7.2f}")

    width_um, height_um = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    strips = {"west": lambda x, y: x < args.strip, "east": lambda x, y: x > width_um - args.strip,
              "south": lambda x, y: y < args.strip, "north": lambda x, y: y > height_um - args.strip}
    lines += ["", f"use of M4 to M7 in a {args.strip:g} um strip along each edge, and the core's mean",
              "edge    " + "".join(f"{layer:>8s}" for layer in EDGE_LAYERS) + "   fullest tile"]
    for edge, inside in list(strips.items()) + [("all", lambda x, y: True)]:
        cells = []
        worst = 0.0
        for layer in EDGE_LAYERS:
            d = c = 0.0
            for row in range(rows):
                for col in range(cols):
                    x, y = (col + 0.5) * size, (row + 0.5) * size
                    if inside(x, y):
                        d += demand[layer][row][col]
                        c += capacity[layer][row][col]
            cells.append(100 * d / c if c else 0.0)
            for trow in range(tile_rows):
                for tcol in range(tile_cols):
                    if inside((tcol + 0.5) * step * size, (trow + 0.5) * step * size):
                        worst = max(worst, tile_use[layer][trow][tcol])
        lines.append(f"{edge:7s} " + "".join(f"{value:7.1f}%" for value in cells) + f"   {100 * worst:6.1f} %")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.png:
        scale = 4
        picture = []
        for trow in reversed(range(tile_rows)):
            row = [colour(max(tile_use[layer][trow][tcol] for layer in LAYERS)) for tcol in range(tile_cols)]
            row = [pixel for pixel in row for _ in range(scale)]
            picture += [row] * scale
        write_png(args.png, picture)
    return 0


if __name__ == "__main__":
    sys.exit(main())
