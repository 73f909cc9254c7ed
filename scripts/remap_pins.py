#!/usr/bin/env python3
"""Writes the outline and the signal pins of a new die from an abstract's pins.

Each edge keeps the abstract's pins, their order along the edge, their layers
and their shapes. Their centres are mapped linearly from the span that they
take in the abstract onto the region that the settings give for the edge,
and then set on the nearest routing track of their layer. The die follows
from the settings' core width, aspect ratio and margin, as in the floorplan
stage.
"""

import argparse
import json
import subprocess
import sys

from lef_pins import LefError, number, read_abstract, routing_layers, signal_pins, ODD_SIDES_HEAD, ODD_SIDES_TAIL

EDGES = ("west", "east", "north", "south")

# Track offset and pitch of each pin layer across its direction (the kit's
# make_tracks): y for the horizontal layers, x for the vertical ones.
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}


def read_settings(paths):
    """Sources the settings files in Tcl and returns the values that the pins need."""
    names = ["core_width", "aspect_ratio", "core_margin", "row_height", "pin_regions"]
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += "foreach name {%s} { if {![info exists $name]} { puts stderr \"no $name\"; exit 1 } }\n" % " ".join(names)
    script += "foreach name {%s} { puts [set $name] ; puts ---- }\n" % " ".join(names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise LefError(f"settings: {result.stderr.strip() or 'tclsh failed'}")
    values = [part.strip() for part in result.stdout.split("----\n")][:len(names)]
    settings = dict(zip(names, values))
    try:
        for name in ("core_width", "aspect_ratio", "core_margin", "row_height"):
            settings[name] = float(settings[name])
    except ValueError as error:
        raise LefError(f"settings: {error}")
    regions = {}
    words = settings["pin_regions"].replace("{", " { ").replace("}", " } ").split()
    index = 0
    while index < len(words):
        if index + 4 >= len(words) or words[index + 1] != "{" or words[index + 4] != "}":
            raise LefError(f"settings: cannot read pin_regions near {' '.join(words[index:index + 5])}")
        edge = words[index]
        if edge not in EDGES or edge in regions:
            raise LefError(f"settings: pin_regions names {edge} wrongly or twice")
        regions[edge] = (float(words[index + 2]), float(words[index + 3]))
        index += 5
    if set(regions) != set(EDGES):
        raise LefError(f"settings: pin_regions lacks {' '.join(sorted(set(EDGES) - set(regions)))}")
    settings["pin_regions"] = regions
    return settings


def die_of(settings):
    site = 0.054
    width = round(settings["core_width"] / site) * site
    row = settings["row_height"]
    height = round(settings["aspect_ratio"] * width / row) * row
    margin = settings["core_margin"]
    return width, height, margin


def edge_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    sides = [edge for edge, hit in (("west", x1 <= 1e-6), ("east", x2 >= width - 1e-6),
                                    ("south", y1 <= 1e-6), ("north", y2 >= height - 1e-6)) if hit]
    if len(sides) != 1:
        raise LefError(f"shape {shape} touches {len(sides)} die edges")
    return sides[0]


def snap(value, layer):
    if layer not in TRACKS:
        raise LefError(f"layer {layer} has no pin tracks here")
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract whose pins are mapped")
    parser.add_argument("--tech-lef", required=True, help="technology LEF that names the routing layers")
    parser.add_argument("--settings", action="append", required=True, help="settings file, in the order read")
    parser.add_argument("--outline", required=True, help="Tcl file for the die and core boxes")
    parser.add_argument("--pins", required=True, help="Tcl file that places the signal pins")
    parser.add_argument("--map", help="JSON file of each pin's edge, layer and old and new centre")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        units, (old_width, old_height), pins = read_abstract(args.lef, None, routing_layers(args.tech_lef))
        signals, supplies = signal_pins(pins)
        width, height, margin = die_of(settings)
        die = {"west": height + 2 * margin, "east": height + 2 * margin,
               "north": width + 2 * margin, "south": width + 2 * margin}

        by_edge = {edge: [] for edge in EDGES}
        for name, shape in signals.items():
            if any(character in name for character in "{}\\\"$ \t"):
                raise LefError(f"pin {name}: the name cannot be written into Tcl as it is")
            edge = edge_of(shape, old_width, old_height)
            layer, x1, y1, x2, y2 = shape
            along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
            by_edge[edge].append((along, name, shape))

        placed = {}
        for edge in EDGES:
            pins_here = sorted(by_edge[edge])
            if len(pins_here) < 2:
                raise LefError(f"{edge}: fewer than two pins")
            old_lo, old_hi = pins_here[0][0], pins_here[-1][0]
            new_lo, new_hi = settings["pin_regions"][edge]
            if not 0 < new_lo < new_hi < die[edge]:
                raise LefError(f"{edge}: region {new_lo}..{new_hi} um is not inside the {die[edge]:.3f} um edge")
            scale = (new_hi - new_lo) / (old_hi - old_lo)
            previous = None
            used = set()
            for along, name, (layer, x1, y1, x2, y2) in pins_here:
                target = new_lo + (along - old_lo) * scale
                centre = snap(target, layer)
                pitch = TRACKS[layer][1]
                # Keep the order strict and every pin on a free track of its layer.
                while (previous is not None and centre <= previous + 1e-9) or (layer, round(centre / 1e-4)) in used:
                    centre += pitch
                if centre < new_lo - pitch or centre > new_hi + pitch:
                    raise LefError(f"pin {name}: {centre:.3f} um falls outside the {edge} region")
                used.add((layer, round(centre / 1e-4)))
                previous = centre
                w, h = x2 - x1, y2 - y1
                if edge == "west":
                    x, y = w / 2, centre
                elif edge == "east":
                    x, y = width + 2 * margin - w / 2, centre
                elif edge == "south":
                    x, y = centre, h / 2
                else:
                    x, y = centre, height + 2 * margin - h / 2
                placed[name] = (edge, layer, along, centre, x, y, w, h)
    except (LefError, OSError, IndexError, ValueError) as error:
        print(f"remap_pins: {error}", file=sys.stderr)
        return 1

    die_w, die_h = width + 2 * margin, height + 2 * margin
    with open(args.outline, "w") as handle:
        handle.write(f"set outline_die {{0 0 {number(die_w)} {number(die_h)}}}\n")
        handle.write(f"set outline_core {{{number(margin)} {number(margin)} "
                     f"{number(width + margin)} {number(height + margin)}}}\n")

    odd = []
    with open(args.pins, "w") as handle:
        handle.write("# PINS\n")
        handle.write("# Generated by scripts/remap_pins.py from the abstract and the settings' pin regions.\n")
        handle.write(f"# Supply pins ({' '.join(supplies) or 'none'}) are left to the power grid.\n")
        for name in sorted(placed):
            edge, layer, along, centre, x, y, w, h = placed[name]
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{number(x)} {number(y)}}} "
                         f"-pin_size {{{number(w)} {number(h)}}}\n")
            if round(w * units) % 2 or round(h * units) % 2:
                odd.append((name, layer, x - w / 2, y - h / 2, x + w / 2, y + h / 2))
        if odd:
            handle.write(ODD_SIDES_HEAD)
            for name, layer, x1, y1, x2, y2 in odd:
                handle.write(f"  {name} {layer} {number(x1)} {number(y1)} {number(x2)} {number(y2)}\n")
            handle.write(ODD_SIDES_TAIL)

    if args.map:
        with open(args.map, "w") as handle:
            json.dump({name: {"edge": v[0], "layer": v[1], "old": round(v[2], 4), "new": round(v[3], 4)}
                       for name, v in sorted(placed.items())}, handle, indent=1)

    for edge in EDGES:
        centres = sorted(v[3] for v in placed.values() if v[0] == edge)
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1)
        print(f"remap_pins: {edge} {len(centres)} pins over {centres[0]:.3f} to {centres[-1]:.3f} um, "
              f"mean pitch {pitch:.3f} um")
    print(f"remap_pins: die {number(die_w)} x {number(die_h)} um, {len(placed)} signal pins, "
          f"{len(odd)} with an odd side set again exactly")
    return 0


if __name__ == "__main__":
    sys.exit(main())
