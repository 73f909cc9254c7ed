#!/usr/bin/env python3
import argparse
import sys

from lef_pins import SUPPLY_USES, LefError, read_abstract, routing_layers

DEF_SECTIONS = {"PINS", "COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "FILLS", "GROUPS", "REGIONS",
                "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "STYLES", "SLOTS"}

# DEF orientation of a pin, applied to a shape around the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


# DEF

def read_def(path):
    """Returns the units, die box, ROW statements and PINS statements of a DEF."""
    units = None
    die = None
    rows = []
    pin_statements = []
    pin_count = 0
    section = None
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            head = line.split()[:2]
            if section:
                if head == ["END", section]:
                    if words:
                        raise DefError(f"{path}:{number}: {section} statement not closed")
                    section = None
                elif section == "PINS":
                    for word in line.replace(";", " ; ").split():
                        if word != ";":
                            words.append(word)
                        elif words:
                            pin_statements.append(words)
                            words = []
                continue
            if not words and head[:1] and head[0] in DEF_SECTIONS:
                section = head[0]
                if section == "PINS":
                    pin_count = int(head[1])
                continue
            if head == ["END", "DESIGN"]:
                break
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                if word != ";":
                    words.append(word)
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = die_box(words, path)
                elif words[:1] == ["ROW"]:
                    rows.append(words)
                words = []
    if section or words:
        raise DefError(f"{path}: file ends inside a statement")
    if len(pin_statements) != pin_count:
        raise DefError(f"{path}: PINS gives {pin_count} pins, the section holds {len(pin_statements)}")
    return units, die, rows, pin_statements


def points(words):
    values = [word for word in words if word not in ("(", ")")]
    return [(int(values[index]), int(values[index + 1])) for index in range(0, len(values) - 1, 2)]


def die_box(words, path):
    try:
        corners = points(words[1:])
    except (ValueError, IndexError):
        raise DefError(f"{path}: cannot read DIEAREA {' '.join(words[1:])}")
    xs = sorted({x for x, y in corners})
    ys = sorted({y for x, y in corners})
    if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise DefError(f"{path}: DIEAREA is not a rectangle")
    return (xs[0], ys[0], xs[1], ys[1])


def row_extent(rows):
    """Box of all rows. Row height is the pitch between row origins, so every row must use it."""
    origins = []
    spans = []
    for words in rows:
        if len(words) < 6:
            raise DefError(f"cannot read {' '.join(words)}")
        x, y = int(words[3]), int(words[4])
        across, up, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            index = words.index("DO")
            across, up = int(words[index + 1]), int(words[index + 3])
            if "STEP" in words:
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
        if up != 1 or step_x <= 0:
            raise DefError(f"row {words[1]}: only horizontal rows with a site step are read")
        origins.append(y)
        spans.append((x, x + across * step_x))
    levels = sorted(set(origins))
    pitches = {upper - lower for lower, upper in zip(levels, levels[1:])}
    if len(pitches) > 1:
        raise DefError(f"rows are not evenly spaced ({sorted(pitches)}), row height unknown")
    if not pitches:
        raise DefError("a single row level, row height unknown")
    height = pitches.pop()
    return (min(lower for lower, upper in spans), levels[0], max(upper for lower, upper in spans), levels[-1] + height)


def pin_shapes(words):
    """Absolute shapes of one PINS statement. Raises DefError on what it cannot read."""
    name = words[1]
    shapes = []
    ports = []
    current = {"shapes": [], "place": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        keyword = words[index + 1]
        if keyword == "PORT":
            if current["shapes"] or current["place"]:
                ports.append(current)
            current = {"shapes": [], "place": None}
        elif keyword == "LAYER":
            layer = words[index + 2]
            cursor = index + 3
            while words[cursor] == "+" and words[cursor + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                cursor += 3
            try:
                (x1, y1), (x2, y2) = points(words[cursor:cursor + 8])
            except ValueError:
                raise DefError(f"cannot read the LAYER {layer} shape")
            current["shapes"].append((layer, x1, y1, x2, y2))
        elif keyword in ("POLYGON", "VIA"):
            raise DefError(f"{keyword} shape is not read")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            try:
                (x, y), = points(words[index + 2:index + 6])
                orientation = words[index + 6]
            except (ValueError, IndexError):
                raise DefError(f"cannot read {keyword} {' '.join(words[index + 2:index + 7])}")
            if orientation not in ORIENTATIONS:
                raise DefError(f"unknown orientation {orientation}")
            current["place"] = (x, y, orientation)
        index += 2
    ports.append(current)
    for port in ports:
        if not port["shapes"]:
            raise DefError("a port without a shape")
        if port["place"] is None:
            raise DefError("not placed")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return sorted(shapes)


# CHECK

def box_text(box, units):
    return "(" + " ".join(f"{value / units:g}" for value in box) + ") um"


def shape_text(shapes, units):
    return ", ".join(f"{layer} {box_text(box, units)}" for layer, *box in shapes) or "none"


def to_units(value, units, what):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise LefError(f"{what}: {value} um is off the layout's {1.0 / units} um grid")
    return round(scaled)


def main():
    parser = argparse.ArgumentParser(description="Compares a layout's outline and pins with a LEF abstract.")
    parser.add_argument("--def", dest="layout", required=True, help="layout DEF")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF that names the routing layers")
    parser.add_argument("--macro", help="block in the abstract, if it holds several")
    parser.add_argument("--core-margin", type=float, required=True, help="die edge to core, um")
    args = parser.parse_args()

    failures = []
    try:
        _, (width, height), lef_pins = read_abstract(args.lef, args.macro, routing_layers(args.tech_lef))
        units, die, rows, pin_statements = read_def(args.layout)
        if units is None:
            raise DefError(f"{args.layout}: no UNITS DISTANCE MICRONS")
        expected_die = (0, 0, to_units(width, units, "SIZE"), to_units(height, units, "SIZE"))
        margin = to_units(args.core_margin, units, "core margin")
    except (LefError, DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        print("outline check: FAIL, nothing compared")
        return 1

    # Die and core
    if die is None:
        failures.append("FAIL die: no DIEAREA")
    elif die != expected_die:
        failures.append(f"FAIL die: {box_text(die, units)}, abstract {box_text(expected_die, units)}")
    expected_core = (margin, margin, expected_die[2] - margin, expected_die[3] - margin)
    core = None
    if not rows:
        failures.append("FAIL core: no ROW statements")
    else:
        try:
            core = row_extent(rows)
            if core != expected_core:
                failures.append(f"FAIL core: rows span {box_text(core, units)}, "
                                f"die inset by {args.core_margin} um is {box_text(expected_core, units)}")
        except (DefError, ValueError, IndexError) as error:
            failures.append(f"FAIL core: {error}")

    # Layout pins
    layout_pins = {}
    layout_supplies = []
    for words in pin_statements:
        name = words[1] if len(words) > 1 else "?"
        uses = [words[index + 1] for index in range(len(words) - 1) if words[index] == "USE"]
        if uses and uses[0] in SUPPLY_USES:
            layout_supplies.append(name)
            continue
        if name in layout_pins:
            failures.append(f"FAIL pin {name}: given twice in the layout")
            continue
        try:
            layout_pins[name] = pin_shapes(words)
        except DefError as error:
            failures.append(f"FAIL pin {name}: {error}")
            layout_pins[name] = None
        except (ValueError, IndexError):
            failures.append(f"FAIL pin {name}: cannot read the statement")
            layout_pins[name] = None

    # Abstract pins in layout units
    abstract_pins = {}
    abstract_supplies = []
    for name, data in lef_pins.items():
        if data["use"] in SUPPLY_USES:
            abstract_supplies.append(name)
            continue
        try:
            abstract_pins[name] = sorted((layer, *(to_units(value, units, f"pin {name}") for value in box))
                                         for layer, *box in data["shapes"])
        except LefError as error:
            failures.append(f"FAIL {error}")
            abstract_pins[name] = None

    compared = 0
    for name in sorted(set(abstract_pins) | set(layout_pins)):
        if name not in layout_pins:
            failures.append(f"FAIL pin {name}: missing from the layout")
        elif name not in abstract_pins:
            failures.append(f"FAIL pin {name}: not in the abstract")
        elif layout_pins[name] is None or abstract_pins[name] is None:
            continue
        elif not abstract_pins[name]:
            failures.append(f"FAIL pin {name}: no shape in the abstract")
        elif layout_pins[name] != abstract_pins[name]:
            failures.append(f"FAIL pin {name}: layout {shape_text(layout_pins[name], units)}, "
                            f"abstract {shape_text(abstract_pins[name], units)}")
        else:
            compared += 1

    for line in failures:
        print(line)
    supplies = sorted(set(abstract_supplies) | set(layout_supplies))
    print(f"outline check: die {box_text(die, units) if die else 'missing'}, "
          f"core {box_text(core, units) if core else 'unknown'}, "
          f"{len(abstract_pins)} signal pins in the abstract, {len(layout_pins)} in the layout, {compared} equal, "
          f"supply pins not compared: {' '.join(supplies) or 'none'}")
    print(f"outline check: {'FAIL, ' + str(len(failures)) + ' failures' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
