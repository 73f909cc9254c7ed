#!/usr/bin/env python3
import argparse
import sys

SUPPLY_USES = {"POWER", "GROUND"}
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}

ODD_SIDES_HEAD = """
# ODD SIDES
# place_pin centres each shape on a whole database unit, so a side of an odd
# number of units comes out one unit longer. These shapes are made again exactly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name layer x1 y1 x2 y2} {
"""
ODD_SIDES_TAIL = """} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[$block getTech] findLayer $layer] \\
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus FIRM
}
"""


class LefError(Exception):
    pass


# TECHNOLOGY LEF

def routing_layers(path):
    layers = set()
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
            elif name and words[0] == "TYPE" and words[1:2] == ["ROUTING"]:
                layers.add(name)
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    if not layers:
        raise LefError(f"{path}: no routing layers")
    return layers


# ABSTRACT

def statements(path):
    """Yields each statement of a LEF file as its line number and words."""
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            head = line.split()[:1]
            if not words and ";" not in line and head and head[0] in BLOCK_WORDS:
                yield number, line.split()
                continue
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    if words:
                        yield start, words
                    words = []
                    continue
                if not words:
                    start = number
                words.append(word)
    if words:
        raise LefError(f"{path}:{start}: statement not closed: {' '.join(words)}")


def microns(text, where):
    try:
        return float(text)
    except ValueError:
        raise LefError(f"{where}: {text} is not a number")


def read_abstract(path, macro_name, layers):
    """Returns the units, the SIZE and the pins of one macro, each pin as {use, shapes}."""
    units = None
    found = False
    macro = None
    size = None
    pins = {}
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword == "DATABASE" and words[1:2] == ["MICRONS"] and len(words) == 3:
            units = int(microns(words[2], where))
        elif keyword == "MACRO":
            if macro_name is None and found:
                raise LefError(f"{where}: more than one macro, name the block")
            if macro_name is None or words[1] == macro_name:
                found = True
                macro = words[1]
        elif macro is None:
            continue
        elif keyword == "END" and words[1:] == [macro] and pin is None:
            macro = None
        elif in_obs:
            in_obs = words != ["END"]
        elif keyword == "OBS" and pin is None:
            in_obs = True
        elif pin is None:
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: cannot read SIZE {' '.join(words[1:])}")
                size = (microns(words[1], where), microns(words[3], where))
            elif keyword == "ORIGIN":
                if len(words) != 3 or microns(words[1], where) != 0 or microns(words[2], where) != 0:
                    raise LefError(f"{where}: ORIGIN {' '.join(words[1:])} is not 0 0")
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{where}: pin {pin} given twice")
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif keyword not in MACRO_STATEMENTS:
                raise LefError(f"{where}: cannot read macro statement {keyword}")
        elif in_port:
            if words == ["END"]:
                in_port = False
                layer = None
            elif keyword == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif keyword == "RECT":
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if layer is None or len(values) != 4:
                    raise LefError(f"{where}: pin {pin}: cannot read RECT {' '.join(words[1:])}")
                x1, y1, x2, y2 = (microns(value, where) for value in values)
                pins[pin]["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword != "CLASS":
                raise LefError(f"{where}: pin {pin}: cannot read port statement {keyword}")
        elif words == ["PORT"]:
            in_port = True
        elif keyword == "USE" and len(words) == 2:
            pins[pin]["use"] = words[1]
        elif words == ["END", pin]:
            pin = None
        elif keyword not in PIN_STATEMENTS and not keyword.startswith("ANTENNA"):
            raise LefError(f"{where}: pin {pin}: cannot read {keyword}")
    if units is None:
        raise LefError(f"{path}: no DATABASE MICRONS")
    if not found:
        raise LefError(f"{path}: macro {macro_name or ''} not found")
    if macro is not None or pin is not None or in_port:
        raise LefError(f"{path}: macro {macro} not closed")
    if size is None:
        raise LefError(f"{path}: no SIZE")
    if not pins:
        raise LefError(f"{path}: no pins")
    for name, data in pins.items():
        for shape in data["shapes"]:
            if shape[0] not in layers:
                raise LefError(f"pin {name}: unknown layer {shape[0]}")
    return units, size, pins


def signal_pins(pins):
    """Splits off the supply pins and checks that each signal pin has exactly one shape."""
    signals = {}
    supplies = []
    for name, data in sorted(pins.items()):
        if data["use"] in SUPPLY_USES:
            supplies.append(name)
        elif not data["shapes"]:
            raise LefError(f"pin {name}: no shape")
        elif len(data["shapes"]) > 1:
            raise LefError(f"pin {name}: {len(data['shapes'])} shapes, a signal pin must have one")
        else:
            signals[name] = data["shapes"][0]
    return signals, supplies


# TCL

def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def on_grid(value, units):
    return abs(value * units - round(value * units)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description="Writes the outline and signal pins of a LEF abstract as Tcl.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF that names the routing layers")
    parser.add_argument("--macro", help="block in the abstract, if it holds several")
    parser.add_argument("--core-margin", type=float, required=True, help="die edge to core, um")
    parser.add_argument("--outline", required=True, help="Tcl file for the die and core boxes")
    parser.add_argument("--pins", required=True, help="Tcl file that places the signal pins")
    args = parser.parse_args()

    try:
        units, (width, height), pins = read_abstract(args.lef, args.macro, routing_layers(args.tech_lef))
        signals, supplies = signal_pins(pins)
        for name, (layer, x1, y1, x2, y2) in signals.items():
            if any(character in name for character in "{}\\\"$ \t"):
                raise LefError(f"pin {name}: the name cannot be written into Tcl as it is")
            if not all(on_grid(value, units) for value in (x1, y1, x2, y2)):
                raise LefError(f"pin {name}: shape off the {1.0 / units:g} um grid")
    except (LefError, OSError, IndexError, ValueError) as error:
        print(f"lef_pins: {error}", file=sys.stderr)
        return 1

    margin = args.core_margin
    with open(args.outline, "w") as handle:
        handle.write(f"set outline_die {{0 0 {number(width)} {number(height)}}}\n")
        handle.write(f"set outline_core {{{number(margin)} {number(margin)} "
                     f"{number(width - margin)} {number(height - margin)}}}\n")

    odd = []
    with open(args.pins, "w") as handle:
        handle.write("# PINS\n")
        handle.write(f"# Supply pins ({' '.join(supplies) or 'none'}) are left to the power grid.\n")
        for name, (layer, x1, y1, x2, y2) in signals.items():
            centre = f"{number((x1 + x2) / 2)} {number((y1 + y2) / 2)}"
            size = f"{number(x2 - x1)} {number(y2 - y1)}"
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre}}} -pin_size {{{size}}}\n")
            if round((x2 - x1) * units) % 2 or round((y2 - y1) * units) % 2:
                odd.append((name, layer, x1, y1, x2, y2))

        if odd:
            handle.write(ODD_SIDES_HEAD)
            for name, layer, x1, y1, x2, y2 in odd:
                handle.write(f"  {name} {layer} {number(x1)} {number(y1)} {number(x2)} {number(y2)}\n")
            handle.write(ODD_SIDES_TAIL)

    print(f"lef_pins: die {number(width)} x {number(height)} um, {len(signals)} signal pins placed, "
          f"{len(odd)} of them with an odd side set again exactly, "
          f"supply pins {' '.join(supplies) or 'none'} left to the power grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
