#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, for the layout of the first."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

GENERATED_NAME = re.compile(r"^_\d+_$")
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


class PatchError(Exception):
    pass


# LIBERTY
# Only what the patch needs: pin directions, and whether a cell holds state.
def read_liberty(paths):
    cells = {}
    group = re.compile(r"(\w+)\s*\((.*)\)\s*\{$")
    attribute = re.compile(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = None
        for line in text.splitlines():
            line = line.strip()
            if line.endswith("{"):
                match = group.match(line)
                kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "state": False, "clock_pins": set()}
                    cells[name] = cell
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                    cell["state"] = True
                continue
            if line.startswith("}"):
                for _ in range(line.count("}")):
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
                continue
            if cell is None or ":" not in line:
                continue
            match = attribute.match(line)
            if not match:
                continue
            key, value = match.group(1), match.group(2).strip()
            if len(stack) == 2:
                if key == "clock_gating_integrated_cell":
                    cell["state"] = True
                continue
            kind, name = stack[-1]
            if kind in ("pin", "bus") and len(stack) == 3:
                if key == "direction":
                    cell["pins"][name] = value
                elif key == "clock" and value == "true":
                    cell["clock_pins"].add(name)
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell["clock_pins"].add(name)
            elif kind == "pin" and len(stack) == 4 and stack[-2][0] == "bus" and key == "direction":
                cell["pins"].setdefault(stack[-2][1], value)
    return cells


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+)|(/\*.*?\*/|//[^\n]*)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(4):
            continue
        if match.group(1) is not None:
            yield ("id", match.group(1))
        elif match.group(2) is not None:
            yield ("id", match.group(2))
        elif match.group(3) is not None:
            yield ("num", match.group(3))
        else:
            yield ("sym", match.group(5))


def constant_bits(literal):
    size, value = literal.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    width = int(size)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}        # bit -> direction
        self.widths = {}       # declared vector -> (msb, lsb)
        self.insts = {}        # name -> (master, {pin: bit})
        self._parse(Path(path).read_text())

    def _parse(self, text):
        stream = list(tokens(text))
        position = 0

        def peek():
            return stream[position] if position < len(stream) else (None, None)

        def take(expected=None):
            nonlocal position
            token = stream[position]
            if expected is not None and token[1] != expected:
                raise PatchError(f"{self.path}: expected {expected!r}, found {token[1]!r}")
            position += 1
            return token

        def bits_of(name):
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]

        def expression():
            kind, value = peek()
            if value == "{":
                take("{")
                result = []
                while True:
                    result += expression()
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take("}")
                    return result
            if kind == "num":
                take()
                return constant_bits(value)
            if kind == "id":
                take()
                if peek()[1] == "[":
                    take("[")
                    index = take()[1]
                    if peek()[1] == ":":
                        raise PatchError(f"{self.path}: part select of {value} is not read")
                    take("]")
                    return [f"{value}[{index}]"]
                return bits_of(value)
            raise PatchError(f"{self.path}: unread expression at {value!r}")

        while peek()[1] != "module":
            take()
        take("module")
        take()
        while take()[1] != ";":
            pass
        while True:
            kind, value = peek()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                take()
                vector = None
                if peek()[1] == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    lsb = int(take()[1])
                    take("]")
                    vector = (msb, lsb)
                names = []
                while True:
                    names.append(take()[1])
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
                for name in names:
                    if vector is not None:
                        self.widths[name] = vector
                    if value != "wire":
                        for bit in bits_of(name):
                            self.ports[bit] = value
                continue
            if value == "assign":
                raise PatchError(f"{self.path}: assign statements are not read")
            master = take()[1]
            name = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                bits = [] if peek()[1] == ")" else expression()
                take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            self.insts[name] = (master, pins)


# DESIGN GRAPH
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.boundary = set()
        for name, (master, pins) in netlist.insts.items():
            cell = self.cell(master)
            if cell["state"] or master.startswith("fakeram") or not GENERATED_NAME.match(name):
                self.boundary.add(name)
            for pin, bit in pins.items():
                if self.direction(master, pin) == "output":
                    if bit in self.driver:
                        raise PatchError(f"{netlist.path}: {bit} has two drivers")
                    self.driver[bit] = (name, pin)
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)

    def cell(self, master):
        if master not in self.cells:
            raise PatchError(f"{self.netlist.path}: no library cell {master}")
        return self.cells[master]

    def direction(self, master, pin):
        pins = self.cell(master)["pins"]
        base = pin.split("[")[0]
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        raise PatchError(f"{self.netlist.path}: {master} has no pin {pin}")

    def inputs(self, name):
        master, pins = self.netlist.insts[name]
        return {pin: bit for pin, bit in pins.items() if self.direction(master, pin) == "input"}

    def source(self, bit):
        """The boundary that a net starts from, or None behind a generated gate."""
        if bit in CONSTANTS:
            return ("const", CONSTANTS[bit])
        if bit not in self.driver:
            raise PatchError(f"{self.netlist.path}: {bit} has no driver")
        name, pin = self.driver[bit]
        if name == "port":
            return ("port", pin)
        if name in self.boundary:
            return ("inst", name, pin)
        return None

    def cone(self, bits):
        """The generated gates behind the given nets."""
        found = set()
        order = list(bits)
        while order:
            bit = order.pop()
            if self.source(bit) is not None:
                continue
            name, _ = self.driver[bit]
            if name in found:
                continue
            found.add(name)
            order.extend(self.inputs(name).values())
        return found


# CUT NETLISTS
# Registers that only one netlist has are cut out of it. Their outputs become
# inputs of both netlists, so that an equivalence run pairs every other
# register by name and lists each point whose logic reads a cut register.
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def registers(design):
    return {name for name, (master, _) in design.netlist.insts.items()
            if design.cell(master)["state"] and not master.startswith("fakeram")}


def cut_text(design, remove, cuts, driven_here):
    text = Path(design.netlist.path).read_text()
    for name in remove:
        match = re.search(r"\n[ \t]*\S+[ \t]+" + re.escape(escaped(name)) + r"\s*\(", text)
        if not match:
            raise PatchError(f"{design.netlist.path}: instance {name} not found")
        end = text.index(");", match.end()) + 2
        text = text[:match.start()] + text[end:]
    header = re.search(r"\bmodule\s+\S+\s*\(", text)
    text = text[:header.end()] + "".join(f"{port}, " for port, _, _ in cuts) + text[header.end():]
    body = text.index(");", header.end()) + 2
    text = text[:body] + "".join(f"\n  input {port};" for port, _, _ in cuts) + text[body:]
    drivers = "".join(f"  BUFx2_ASAP7_75t_R {port}_driver (.A({port}), .Y({escaped(bit)}));\n"
                      for port, bit, side in cuts if side == driven_here)
    end = text.rindex("endmodule")
    return text[:end] + drivers + text[end:]


def write_cut(old, new, folder):
    old_registers, new_registers = registers(old), registers(new)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    cuts = []
    for side, design, names in (("new", new, added), ("old", old, removed)):
        for name in names:
            master, pins = design.netlist.insts[name]
            for pin, bit in sorted(pins.items()):
                if design.direction(master, pin) == "output":
                    cuts.append((f"eco_cut_{len(cuts)}", bit, side))
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "old.v").write_text(cut_text(old, removed, cuts, "old"))
    (folder / "new.v").write_text(cut_text(new, added, cuts, "new"))
    return added, removed


# PATCH
# A point is a register's data input, a macro or named cell's input pin, or
# an output port. The patch copies the new netlist's gates behind every point
# that differs and behind every input of an added register.
def point_pins(design, point):
    name, _, kind = point.rpartition(":")
    if not name:
        name, kind = point, ""
    if name in design.netlist.insts:
        master, pins = design.netlist.insts[name]
        inputs = design.inputs(name)
        if kind == "data" and design.cell(master)["state"]:
            data = [pin for pin in inputs if pin not in design.cell(master)["clock_pins"]]
            return [(name, pin) for pin in sorted(data)]
        if kind in inputs:
            return [(name, kind)]
        raise PatchError(f"point {point}: no input {kind!r} of {name} ({master}) is patched")
    if name in design.netlist.ports and design.netlist.ports[name] == "output":
        return [("port", name)]
    raise PatchError(f"point {point} names nothing in {design.netlist.path}")


def build_patch(old, new, points):
    old_registers, new_registers = registers(old), registers(new)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)

    changed = []
    for point in points:
        for name, pin in point_pins(new, point):
            if name in added:
                continue
            if name != "port" and name not in old.netlist.insts:
                raise PatchError(f"point {point}: {name} is not in the start netlist")
            bit = new.netlist.insts[name][1][pin] if name != "port" else name
            if name != "port" and pin in old.netlist.insts[name][1]:
                start = new.source(bit)
                if start is not None and start == old.source(old.netlist.insts[name][1][pin]):
                    continue
            changed.append({"inst": name, "pin": pin, "net": bit})
    changed = sorted({(item["inst"], item["pin"]): item for item in changed}.values(),
                     key=lambda item: (item["inst"], item["pin"]))

    wanted = [item["net"] for item in changed]
    for name in added:
        wanted += list(new.inputs(name).values())
    gates = new.cone(wanted)

    used = set(wanted)
    for name in gates:
        used.update(new.inputs(name).values())
    sources = {}
    for bit in sorted(used):
        start = new.source(bit)
        if start is None:
            continue
        if start[0] == "inst" and start[1] in added:
            sources[bit] = {"kind": "new", "inst": start[1], "pin": start[2]}
        elif start[0] == "inst":
            if start[1] not in old.netlist.insts:
                raise PatchError(f"{bit} starts at {start[1]}, which the start netlist lacks")
            sources[bit] = {"kind": "inst", "inst": start[1], "pin": start[2]}
        elif start[0] == "port":
            sources[bit] = {"kind": "port", "name": start[1]}
        else:
            sources[bit] = {"kind": "const", "value": start[1]}

    def describe(name):
        master, pins = new.netlist.insts[name]
        return {"name": name, "master": master, "pins": dict(sorted(pins.items()))}

    # A new register joins the tree of the start registers that share its
    # clock net in the new netlist.
    clock_users = {}
    for name in new_registers:
        master, pins = new.netlist.insts[name]
        for pin in new.cell(master)["clock_pins"]:
            if pin in pins:
                clock_users.setdefault(pins[pin], []).append(name)
    added_entries = []
    for name in added:
        entry = describe(name)
        clocks = [pin for pin in new.cell(entry["master"])["clock_pins"] if pin in entry["pins"]]
        if len(clocks) != 1:
            raise PatchError(f"added register {name} has clock pins {clocks}")
        # Flops only: a clock gate's clock pin sits higher up the tree.
        siblings = sorted(user for user in clock_users.get(entry["pins"][clocks[0]], [])
                          if user in old_registers and user not in removed
                          and "D" in old.netlist.insts[user][1])
        if not siblings:
            raise PatchError(f"added register {name}: no start register shares its clock")
        entry["clock_pin"] = clocks[0]
        entry["clock_siblings"] = siblings
        added_entries.append(entry)

    return {
        "points": sorted(points),
        "changed": changed,
        "registers_added": added_entries,
        "registers_removed": removed,
        "gates": [describe(name) for name in sorted(gates)],
        "sources": sources,
    }


def tcl_value(value):
    """A Tcl word for the value: dicts and lists braced, names taken literally."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s]", text) or not text:
        raise PatchError(f"no Tcl word for {text!r}")
    return "{" + text + "}"


def report_lines(patch):
    lines = [
        f"points that differ   {len(patch['points'])}",
        f"pins reconnected     {len(patch['changed'])}",
        f"registers added      {len(patch['registers_added'])}",
        f"registers removed    {len(patch['registers_removed'])}",
        f"gates to copy        {len(patch['gates'])}",
        "",
        "points that differ",
    ]
    lines += [f"  {point}" for point in patch["points"]]
    lines += ["", "registers added"]
    lines += [f"  {item['name']} ({item['master']}, clocked beside {item['clock_siblings'][0]})"
              for item in patch["registers_added"]]
    lines += ["", "registers removed"] + [f"  {name}" for name in patch["registers_removed"]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["cut", "patch"])
    parser.add_argument("--old", required=True, type=Path, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, type=Path, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, type=Path)
    parser.add_argument("--folder", type=Path, help="cut: where the two cut netlists go")
    parser.add_argument("--points", type=Path, help="patch: the points that differ, one a line")
    parser.add_argument("--out", type=Path, help="patch: the patch, JSON")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        old = Design(Netlist(args.old), cells)
        new = Design(Netlist(args.new), cells)
        if args.action == "cut":
            if args.folder is None:
                raise PatchError("cut needs --folder")
            added, removed = write_cut(old, new, args.folder)
            print(f"eco_diff: {len(added)} registers added and {len(removed)} removed are cut out")
            return
        if args.points is None or args.out is None:
            raise PatchError("patch needs --points and --out")
        points = [line.strip() for line in args.points.read_text().splitlines() if line.strip()]
        patch = build_patch(old, new, points)
    except PatchError as error:
        sys.exit(f"eco_diff: {error}")

    if not patch["changed"] and not patch["registers_added"] and not patch["registers_removed"]:
        sys.exit("eco_diff: the two netlists have no functional difference")
    args.out.write_text(json.dumps(patch, indent=1) + "\n")
    args.out.with_suffix(".tcl").write_text(f"set patch {tcl_value(patch)}\n")
    lines = report_lines(patch)
    if args.report:
        args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))


if __name__ == "__main__":
    main()
