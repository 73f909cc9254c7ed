#!/usr/bin/env python3
import argparse
import subprocess
import sys

from check_outline import DefError, pin_shapes, read_def
from lef_pins import SUPPLY_USES, LefError, read_abstract, routing_layers, signal_pins
from remap_pins import TRACKS

EDGES = ("west", "east", "north", "south")
BUSES = ("chk", "axi", "dsc", "xlt", "cpl", "reg")
CONTROL = "control"              # clock, reset, test and scan pins
# The fakerams block M1 to M4, so a macro in front of a region with pins on
# those layers must leave the 5 um ingress strip free to the die edge. The
# figure is fixed here rather than taken from the settings.
BLOCKED_LAYERS = {"M1", "M2", "M3", "M4"}
CLEARANCE = 5.0                  # um
TIE = 0.001                      # um, centres this close are a tie along the edge
EPSILON = 1e-6


def interface(name):
    prefix = name.split("_", 1)[0]
    return prefix if prefix in BUSES else CONTROL


def listing(items, count=5):
    items = list(items)
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# INPUTS

def read_settings(paths):
    """Sources the settings in Tcl and returns the pin regions and pitch floors by edge."""
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += ("foreach name {pin_regions pin_pitch_floor} {\n"
               "  if {![info exists $name]} { puts stderr \"no $name\"; exit 1 }\n}\n"
               "foreach {edge span} $pin_regions { puts \"region $edge [join $span]\" }\n"
               "foreach {edge pitch} $pin_pitch_floor { puts \"floor $edge $pitch\" }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise LefError(f"settings: {result.stderr.strip() or 'tclsh failed'}")
    regions, floors = {}, {}
    for line in result.stdout.splitlines():
        words = line.split()
        table, size = (regions, 4) if words[:1] == ["region"] else (floors, 3)
        if len(words) != size or words[1] not in EDGES or words[1] in table:
            raise LefError(f"settings: cannot read {line}")
        try:
            values = tuple(float(word) for word in words[2:])
        except ValueError:
            raise LefError(f"settings: cannot read {line}")
        if table is regions and values[0] >= values[1]:
            raise LefError(f"settings: empty pin region {line}")
        table[words[1]] = values if table is regions else values[0]
    return regions, floors


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise LefError(f"{path}: cannot read SIZE of {macro}")
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    if not sizes:
        raise LefError("no macro SIZE in the macro LEFs")
    return sizes


def read_macros(path, sizes, units):
    """Boxes of the DEF components whose master is one of the macros, in um."""
    macros = []
    words = []
    inside = False
    with open(path) as handle:
        for line in handle:
            head = line.split()[:2]
            if not inside:
                inside = head[:1] == ["COMPONENTS"]
                continue
            if head == ["END", "COMPONENTS"]:
                break
            for word in line.replace(";", " ; ").split():
                if word != ";":
                    words.append(word)
                    continue
                if len(words) > 2 and words[2] in sizes:
                    status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
                    if not status:
                        raise DefError(f"macro {words[1]} is not placed")
                    at = status[0]
                    x, y, turn = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                    width, height = sizes[words[2]]
                    if turn in ("W", "E", "FW", "FE"):
                        width, height = height, width
                    macros.append((words[1], (x / units, y / units, x / units + width, y / units + height)))
                words = []
    if not macros:
        raise DefError(f"{path}: no component of the macro LEFs' masters")
    return macros


def read_layout(path, layers, sizes):
    """Returns the die box, the signal pins as lists of shapes, and the macros (None from a LEF)."""
    if path.endswith(".lef"):
        _, (width, height), pins = read_abstract(path, None, layers)
        signals = {name: data["shapes"] for name, data in pins.items() if data["use"] not in SUPPLY_USES}
        return (0.0, 0.0, width, height), signals, None
    if not path.endswith(".def"):
        raise DefError(f"{path}: neither .def nor .lef")
    if not sizes:
        raise DefError("a DEF layout needs --macro-lef for the macro clearance")
    units, die, _, statements = read_def(path)
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    signals = {}
    for words in statements:
        uses = [words[index + 1] for index in range(len(words) - 1) if words[index] == "USE"]
        if uses and uses[0] in SUPPLY_USES:
            continue
        if words[1] in signals:
            raise DefError(f"pin {words[1]} given twice")
        try:
            shapes = pin_shapes(words)
        except (DefError, ValueError, IndexError) as error:
            raise DefError(f"pin {words[1]}: {str(error) or 'cannot read the statement'}")
        signals[words[1]] = [(layer, *(value / units for value in box)) for layer, *box in shapes]
    return tuple(value / units for value in die), signals, read_macros(path, sizes, units)


# GEOMETRY

def bounds(shapes):
    return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
            max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))


def edges_touched(box, die):
    x1, y1, x2, y2 = box
    return [edge for edge, hit in (("west", x1 <= die[0] + EPSILON), ("east", x2 >= die[2] - EPSILON),
                                   ("north", y2 >= die[3] - EPSILON), ("south", y1 <= die[1] + EPSILON)) if hit]


def along(box, edge):
    return (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2


def mean_pitch(centres):
    return (max(centres) - min(centres)) / (len(centres) - 1) if len(centres) > 1 else None


def pitch_text(value):
    return "n/a" if value is None else f"{value:.4f} um"


# CHECK

def main():
    parser = argparse.ArgumentParser(description="Compares a layout's signal pins with a reference abstract.")
    parser.add_argument("--reference", required=True, help="LEF abstract whose pins the layout keeps")
    parser.add_argument("--layout", required=True, help="the layout's DEF or LEF abstract")
    parser.add_argument("--tech-lef", required=True, help="technology LEF that names the routing layers")
    parser.add_argument("--settings", action="append", required=True, help="settings file, in the order read")
    parser.add_argument("--macro-lef", action="append", default=[], help="macro LEF, needed for a DEF")
    args = parser.parse_args()

    try:
        layers = routing_layers(args.tech_lef)
        regions, floors = read_settings(args.settings)
        _, (ref_width, ref_height), ref_pins = read_abstract(args.reference, None, layers)
        signals, supplies = signal_pins(ref_pins)
        sizes = macro_sizes(args.macro_lef) if args.macro_lef else {}
        die, layout, macros = read_layout(args.layout, layers, sizes)
        reference = {}
        for name, (layer, *box) in signals.items():
            touched = edges_touched(box, (0.0, 0.0, ref_width, ref_height))
            if len(touched) != 1:
                raise LefError(f"reference pin {name} touches {len(touched)} die edges")
            if layer not in TRACKS:
                raise LefError(f"reference pin {name}: no track pitch for {layer}")
            reference[name] = (touched[0], layer, box)
        for edge in {edge for edge, _, _ in reference.values()}:
            if edge not in regions or edge not in floors:
                raise LefError(f"settings: no pin region or pitch floor for the {edge} edge")
        for name, shapes in layout.items():
            if not shapes:
                raise LefError(f"layout pin {name}: no shape")
    except (LefError, DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        print("pin check: cannot run, nothing compared")
        return 2

    boxes = {name: bounds(shapes) for name, shapes in layout.items()}
    placed = {name: edges_touched(box, die) for name, box in boxes.items()}
    results = []

    def report(passed, item, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")

    groups = {}
    for name in sorted(reference, key=lambda name: (EDGES.index(reference[name][0]),
                                                    along(reference[name][2], reference[name][0]))):
        groups.setdefault(interface(name), []).append(name)
    extra = sorted(set(layout) - set(reference))
    print(f"pin check: reference {args.reference}, {len(reference)} signal pins "
          f"({' '.join(supplies) or 'no'} supply pins not compared); "
          f"layout {args.layout}, {len(layout)} signal pins, "
          f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    for edge in EDGES:
        here = [group for group, names in groups.items() if reference[names[0]][0] == edge]
        if not here:
            continue
        print(f"{edge}: " + ", ".join(f"{group} {len(groups[group])}" for group in here) + " pins")

        # Per interface
        for group in here:
            names = groups[group]
            present = [name for name in names if name in layout]
            missing = [name for name in names if name not in layout]
            added = [name for name in extra if interface(name) == group]
            report(not missing and not added, f"pins {group}",
                   f"{len(present)} of {len(names)} present, missing {listing(missing) or 'none'}, "
                   f"extra {listing(added) or 'none'}")

            moved = [f"{name} on {' and '.join(placed[name]) or 'no edge'}" for name in present
                     if placed[name] != [reference[name][0]]]
            report(not moved, f"edge {group}",
                   f"{len(present) - len(moved)} of {len(present)} on the {edge} edge"
                   + (f", {listing(moved)}" if moved else ""))

            relayered = []
            for name in present:
                used = sorted({shape[0] for shape in layout[name]})
                if used != [reference[name][1]]:
                    relayered.append(f"{name} on {'+'.join(used)}, reference {reference[name][1]}")
            used = sorted({reference[name][1] for name in names})
            report(not relayered, f"layer {group}",
                   f"{len(present) - len(relayered)} of {len(present)} on the reference's layer "
                   f"({' '.join(f'{layer} {sum(reference[name][1] == layer for name in names)}' for layer in used)})"
                   + (f", {listing(relayered)}" if relayered else ""))

            low, high = regions[edge]
            centres = [along(boxes[name], edge) for name in present if placed[name] == [edge]]
            outside = []
            for name in present:
                if placed[name] != [edge]:
                    continue
                centre = along(boxes[name], edge)
                slack = TRACKS[reference[name][1]][1] / 2 + EPSILON
                if not low - slack <= centre <= high + slack:
                    outside.append(f"{name} at {centre:.3f}")
            span = f"{min(centres):.3f} to {max(centres):.3f} um" if centres else "none"
            report(not outside, f"region {group}",
                   f"centres {span}, region {low:g} to {high:g} um with half a track of slack"
                   + (f", outside {listing(outside)}" if outside else ""))

            reshaped = []
            for name in present:
                x1, y1, x2, y2 = reference[name][2]
                shapes = [(shape[3] - shape[1], shape[4] - shape[2]) for shape in layout[name]]
                width, height = x2 - x1, y2 - y1
                if len(shapes) != 1 or abs(shapes[0][0] - width) > EPSILON or abs(shapes[0][1] - height) > EPSILON:
                    sides = " ".join(f"{across:.3f}x{up:.3f}" for across, up in shapes)
                    reshaped.append(f"{name} {sides}, reference {width:.3f}x{height:.3f}")
            report(not reshaped, f"shapes {group}",
                   f"{len(present) - len(reshaped)} of {len(present)} the size of the reference's"
                   + (f", {listing(reshaped)}" if reshaped else ""))

        # Order along the edge
        kept = [name for name in reference if reference[name][0] == edge and name in layout and placed[name] == [edge]]
        kept.sort(key=lambda name: (along(boxes[name], edge), along(reference[name][2], edge)))
        # Centres within TIE of each other form a tie, whose pins may come in either order.
        ties = []
        for name in kept:
            if ties and along(boxes[name], edge) - along(boxes[ties[-1][-1]], edge) <= TIE:
                ties[-1].append(name)
            else:
                ties.append([name])
        swapped, stacked = [], []
        for before, after in zip(ties, ties[1:]):
            first = max(before, key=lambda name: along(reference[name][2], edge))
            second = min(after, key=lambda name: along(reference[name][2], edge))
            if along(reference[second][2], edge) < along(reference[first][2], edge) - TIE:
                swapped.append((first, second))
        for tie in ties:
            layers = [shape[0] for name in tie for shape in layout[name]]
            if len(set(layers)) < len(layers):
                stacked.append(" and ".join(tie))
        if swapped:
            first, second = swapped[0]
            text = (f"{len(swapped)} neighbour pair(s) out of order, first {first} at "
                    f"{along(boxes[first], edge):.3f} um before {second} at {along(boxes[second], edge):.3f} um, "
                    f"the reference has {second} at {along(reference[second][2], edge):.3f} um before "
                    f"{first} at {along(reference[first][2], edge):.3f} um")
        else:
            text = f"{len(kept)} pins in the reference's order"
        if stacked:
            text += f", on one layer at one place {listing(stacked)}"
        report(not swapped and not stacked, f"order {edge}", text)

        # Pitch of the edge and of each interface
        centres = [along(boxes[name], edge) for name in layout if placed[name] == [edge]]
        pitch = mean_pitch(centres)
        reference_pitch = mean_pitch([along(box, edge) for side, _, box in reference.values() if side == edge])
        passed = pitch is not None and pitch >= floors[edge] - EPSILON
        parts = []
        for group in here:
            ours = mean_pitch([along(boxes[name], edge) for name in groups[group]
                               if name in layout and placed[name] == [edge]])
            theirs = mean_pitch([along(reference[name][2], edge) for name in groups[group]])
            parts.append(f"{group} {pitch_text(ours)} (release 1.2 {pitch_text(theirs)})")
        report(passed, f"pitch {edge}",
               f"mean {pitch_text(pitch)} over {len(centres)} pins, floor {floors[edge]:g} um, "
               f"release 1.2 {pitch_text(reference_pitch)}; " + ", ".join(parts))

        # Macros in front of an M4 pin region
        if not any(side == edge and layer in BLOCKED_LAYERS for side, layer, _ in reference.values()):
            continue
        if macros is None:
            print(f"NOT RUN region {edge} clearance: a LEF abstract shows no macros")
            continue
        low, high = regions[edge]
        distances = []
        for name, (x1, y1, x2, y2) in macros:
            start, end = (y1, y2) if edge in ("west", "east") else (x1, x2)
            if start < high and end > low:
                gap = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}[edge]
                distances.append((gap, name))
        near = sorted(distances)[:1]
        report(not near or near[0][0] >= CLEARANCE - EPSILON, f"region {edge} clearance",
               f"{len(distances)} of {len(macros)} macros in front of {low:g} to {high:g} um, nearest "
               + (f"{near[0][1]} {near[0][0]:.3f} um from the edge" if near else "none")
               + f", at least {CLEARANCE:g} um")

    orphans = [name for name in extra if interface(name) not in groups]
    if orphans:
        report(False, "pins other", f"not in the reference: {listing(orphans)}")

    failures = results.count(False)
    print(f"pin check: {len(results)} items, " + (f"FAIL, {failures} failed" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
