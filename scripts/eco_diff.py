#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, for the layout of the first."""

import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

GENERATED_NAME = re.compile(r"^_\d+_$")
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


class PatchError(Exception):
    pass


# LIBERTY
# Only what the patch needs: pin directions, output functions, and whether a
# cell holds state.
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
                    cell = {"pins": {}, "state": False, "clock_pins": set(), "functions": {}}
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
                elif key == "function":
                    cell["functions"][name] = value
                elif key == "clock" and value == "true":
                    cell["clock_pins"].add(name)
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell["clock_pins"].add(name)
            elif kind == "pin" and len(stack) == 4 and stack[-2][0] == "bus" and key == "direction":
                cell["pins"].setdefault(stack[-2][1], value)
    return cells


# CELL FUNCTIONS
# A Liberty function becomes a Python expression over big integers, one bit
# per simulated vector. M is the all-ones mask, so !x is M ^ x.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def function_expression(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"unread function {text!r} at {text[position:]!r}")
        position = match.end()
        items.append(match.groups())
    names = set()
    index = 0

    def peek():
        return items[index] if index < len(items) else (None, None, None)

    def primary():
        nonlocal index
        name, digit, symbol = peek()
        if symbol == "!":
            index += 1
            return f"(M ^ {primary()})"
        if symbol == "(":
            index += 1
            result = either()
            if peek()[2] != ")":
                raise PatchError(f"unbalanced function {text!r}")
            index += 1
        elif name is not None:
            index += 1
            names.add(name)
            result = f"p_{name}"
        elif digit is not None:
            index += 1
            result = "M" if digit == "1" else "0"
        else:
            raise PatchError(f"unread function {text!r}")
        while peek()[2] == "'":
            index += 1
            result = f"(M ^ {result})"
        return result

    def exclusive():
        nonlocal index
        result = primary()
        while peek()[2] == "^":
            index += 1
            result = f"({result} ^ {primary()})"
        return result

    def both():
        nonlocal index
        result = exclusive()
        while True:
            name, digit, symbol = peek()
            if symbol in ("*", "&"):
                index += 1
            elif not (name is not None or digit is not None or symbol in ("!", "(")):
                return result
            result = f"({result} & {exclusive()})"

    def either():
        nonlocal index
        result = both()
        while peek()[2] in ("+", "|"):
            index += 1
            result = f"({result} | {both()})"
        return result

    result = either()
    if index != len(items):
        raise PatchError(f"unread function {text!r}")
    return result, sorted(names)


class Functions:
    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def get(self, master, pin):
        """The evaluator of an output pin and the input pins it reads, in order."""
        key = (master, pin)
        if key not in self.compiled:
            text = self.cells[master]["functions"].get(pin)
            if text is None:
                raise PatchError(f"{master} has no function for {pin}")
            expression, names = function_expression(text)
            arguments = ", ".join(["M"] + [f"p_{name}" for name in names])
            self.compiled[key] = (eval(f"lambda {arguments}: {expression}"), names)
        return self.compiled[key]

    def same(self, master, other, pin):
        """Whether two masters compute the same function at an output pin."""
        if self.cells[master]["state"] or self.cells[other]["state"]:
            first = self.cells[master]["functions"].get(pin)
            second = self.cells[other]["functions"].get(pin)
            return first is not None and "".join(first.split()) == "".join((second or "").split())
        if pin not in self.cells[other]["functions"]:
            return False
        first, first_names = self.get(master, pin)
        second, second_names = self.get(other, pin)
        names = sorted(set(first_names) | set(second_names))
        rows = 1 << len(names)
        mask = (1 << rows) - 1
        table = {}
        for position, name in enumerate(names):
            table[name] = sum(1 << row for row in range(rows) if row >> position & 1)
        return (first(mask, *[table[name] for name in first_names])
                == second(mask, *[table[name] for name in second_names]))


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
        self.input_pins = {}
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
        if name not in self.input_pins:
            master, pins = self.netlist.insts[name]
            self.input_pins[name] = {pin: bit for pin, bit in pins.items()
                                     if self.direction(master, pin) == "input"}
        return self.input_pins[name]

    def outputs(self, name):
        master, pins = self.netlist.insts[name]
        return {pin: bit for pin, bit in pins.items() if self.direction(master, pin) == "output"}

    def gate_order(self):
        """The generated gates, each after the gates that drive it."""
        order = []
        state = {}
        for first in sorted(self.netlist.insts):
            if first in self.boundary or first in state:
                continue
            state[first] = "open"
            stack = [(first, iter(self.inputs(first).values()))]
            while stack:
                name, pending = stack[-1]
                for bit in pending:
                    if bit in CONSTANTS:
                        continue
                    if bit not in self.driver:
                        raise PatchError(f"{self.netlist.path}: {bit} has no driver")
                    driver = self.driver[bit][0]
                    if driver == "port" or driver in self.boundary:
                        continue
                    if state.get(driver) == "open":
                        raise PatchError(f"{self.netlist.path}: combinational loop through {driver}")
                    if driver not in state:
                        state[driver] = "open"
                        stack.append((driver, iter(self.inputs(driver).values())))
                        break
                else:
                    stack.pop()
                    state[name] = "done"
                    order.append(name)
        return order

    def support(self, bit):
        """The ports, registers, macros and named cells that a net depends on."""
        found = set()
        order = [bit]
        seen = set()
        while order:
            current = order.pop()
            if current in seen:
                continue
            seen.add(current)
            start = self.source(current)
            if start is None:
                order.extend(self.inputs(self.driver[current][0]).values())
            elif start[0] != "const":
                found.add(start)
        return frozenset(found)

    def clock_nets(self, clocks):
        """Nets that reach a clock pin, through generated gates, and the clock ports."""
        found = {bit for bit in clocks if bit in self.netlist.ports}
        order = []
        for name, (master, pins) in self.netlist.insts.items():
            order += [bit for pin, bit in pins.items() if pin in self.cell(master)["clock_pins"]]
        while order:
            bit = order.pop()
            if bit in found or bit in CONSTANTS:
                continue
            found.add(bit)
            if self.source(bit) is None:
                order.extend(self.inputs(self.driver[bit][0]).values())
        return found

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


# SIGNATURES
# Both netlists are simulated on the same random vectors, one bit of a big
# integer per vector. Ports, registers, macros and named cells are the inputs,
# and each draws its vector from its own name, so that the two netlists agree
# wherever their names do.
CLOCK_PORTS = ("core_clk", "mgmt_clk")


def vector(seed, name, pin, width):
    return random.Random(f"{seed}/{name}/{pin}").getrandbits(width)


class Signatures:
    def __init__(self, design, functions, width, seed):
        self.mask = (1 << width) - 1
        self.value = {bit: self.mask if level else 0 for bit, level in CONSTANTS.items()}
        self.depth = dict.fromkeys(self.value, 0)
        for bit, direction in design.netlist.ports.items():
            if direction == "input":
                self.value[bit] = vector(seed, bit, "port", width)
                self.depth[bit] = 0
        for name in design.boundary:
            for pin, bit in design.outputs(name).items():
                self.value[bit] = vector(seed, name, pin, width)
                self.depth[bit] = 0
        for name in design.gate_order():
            master, _ = design.netlist.insts[name]
            inputs = design.inputs(name)
            depth = 1 + max((self.depth[bit] for bit in inputs.values()), default=0)
            for pin, bit in design.outputs(name).items():
                evaluate, names = functions.get(master, pin)
                missing = [input_pin for input_pin in names if input_pin not in inputs]
                if missing:
                    raise PatchError(f"{design.netlist.path}: {name} ({master}) has no net on {missing}")
                self.value[bit] = evaluate(self.mask, *[self.value[inputs[input_pin]] for input_pin in names])
                self.depth[bit] = depth


# A net of few inputs is evaluated on every combination of them.
def exhaustive(keys):
    rows = 1 << len(keys)
    mask = (1 << rows) - 1
    patterns = {}
    for position, key in enumerate(keys):
        run = 1 << position
        pattern = ((1 << run) - 1) << run
        width = 2 * run
        while width < rows:
            pattern |= pattern << width
            width *= 2
        patterns[key] = pattern & mask
    return patterns, mask


def evaluate(design, functions, bit, patterns, mask):
    values = {}
    order = [bit]
    while order:
        current = order[-1]
        if current in values:
            order.pop()
            continue
        if current in CONSTANTS:
            values[current] = mask if CONSTANTS[current] else 0
            continue
        start = design.source(current)
        if start is not None:
            values[current] = patterns[start]
            continue
        name, pin = design.driver[current]
        inputs = design.inputs(name)
        missing = [upstream for upstream in inputs.values() if upstream not in values]
        if missing:
            order.extend(missing)
            continue
        evaluator, names = functions.get(design.netlist.insts[name][0], pin)
        values[current] = evaluator(mask, *[values[inputs[input_pin]] for input_pin in names])
    return values[bit]


# START LAYOUT
def read_components(path):
    """Instance name to master, from the COMPONENTS section of a DEF."""
    components = {}
    expected = None
    with open(path) as handle:
        for line in handle:
            if expected is None:
                header = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if header:
                    expected = int(header.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                if len(components) != expected:
                    raise PatchError(f"{path}: {len(components)} components read, {expected} declared")
                return components
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    raise PatchError(f"{path}: no complete COMPONENTS section")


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
# an output port. The patch builds the new logic behind every point that
# differs and behind every input of an added register.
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


INVERTER = "INVx1_ASAP7_75t_R"
SELECT = "NAND2x1_ASAP7_75t_R"
EITHER = "OR2x2_ASAP7_75t_R"
BOTH = "AND2x2_ASAP7_75t_R"

# A signature must show its rarer value on this many vectors before it is
# matched, and a register input must differ on as many before a correction
# is fitted to it. Sparser nets are copied, since the vectors say little
# about them.
EVIDENCE = 16

# A correction is looked for where the copy would take this many gates.
CORRECTION_FROM = 3

# A match between nets of at most this many inputs is checked on every
# combination of them. Larger ones rest on their signatures and the proof.
EXACT = 22


class Planner:
    """Decides, net by net, what the patch copies, reads from the start, or corrects."""

    def __init__(self, old, new, functions, components, removed, width, seed):
        self.old = old
        self.new = new
        self.functions = functions
        self.width = width
        self.old_values = Signatures(old, functions, width, seed)
        self.new_values = Signatures(new, functions, width, seed)
        self.mask = self.old_values.mask
        self.new_clocks = new.clock_nets(CLOCK_PORTS)

        # Start nets that lose their driver with a removed register.
        self.tainted = set()
        for name in removed:
            self.tainted.update(old.outputs(name).values())
        for name in old.gate_order():
            if any(bit in self.tainted for bit in old.inputs(name).values()):
                self.tainted.update(old.outputs(name).values())

        # Start nets that the layout still drives with the same function, by
        # signature, the shallowest first.
        old_clocks = old.clock_nets(CLOCK_PORTS)
        same = {}
        self.index = {}
        self.changed_drivers = set()
        for bit, value in self.old_values.value.items():
            if bit in CONSTANTS or bit in old_clocks or bit in self.tainted or not self.telling(value):
                continue
            driver, pin = old.driver[bit]
            if driver != "port":
                master = old.netlist.insts[driver][0]
                layout = components.get(driver)
                key = (master, layout, pin)
                if key not in same:
                    same[key] = layout is not None and (
                        layout == master or (layout in functions.cells and functions.same(master, layout, pin)))
                if not same[key]:
                    self.changed_drivers.add(driver)
                    continue
            self.index.setdefault(value, []).append(bit)
        depth = self.old_values.depth
        for bits in self.index.values():
            bits.sort(key=lambda bit: (depth[bit], bit))

        self.forced = set()
        self.copied = set()
        self.fixes = []
        self.fixed = set()
        self.start_bits = {}
        self.start_sources = {}
        self.register_inputs = set()
        self.complements = {}
        self.matches = {}
        self.equals = {}
        self.exact_only = set()
        self.plans = {}
        self.checks = {"exact": 0, "support": 0, "simulated": 0}

    def force(self, gates):
        """Gates copied as they are, whose nets are never read from the start."""
        self.forced |= gates
        self.copied |= gates
        self.matches.clear()
        self.plans.clear()

    def telling(self, value):
        ones = value.bit_count()
        return EVIDENCE <= ones <= self.width - EVIDENCE

    def equal_start(self, bit, inverted):
        """A start net equal to a new net or to its complement, or None.

        The two must depend on the same inputs. Where those are few, they
        must agree on every combination of them, and a net behind a point
        whose difference the vectors hardly show takes such matches alone.
        """
        key = (bit, inverted)
        if key not in self.equals:
            self.equals[key] = None
            value = self.new_values.value[bit]
            if bit in self.new_clocks or not self.telling(value):
                return None
            support = None
            for old_bit in self.index.get(self.mask ^ value if inverted else value, [])[:8]:
                support = support or self.new.support(bit)
                if self.old.support(old_bit) != support:
                    self.checks["support"] += 1
                    continue
                if len(support) > EXACT:
                    if bit in self.exact_only:
                        continue
                    self.checks["simulated"] += 1
                    self.equals[key] = old_bit
                    break
                patterns, mask = exhaustive(sorted(support))
                first = evaluate(self.new, self.functions, bit, patterns, mask)
                second = evaluate(self.old, self.functions, old_bit, patterns, mask)
                if first == (mask ^ second if inverted else second):
                    self.checks["exact"] += 1
                    self.equals[key] = old_bit
                    break
        return self.equals[key]

    def match(self, bit):
        """The start net equal to a new net, and whether it is inverted, or None."""
        if bit not in self.matches:
            found = None
            if self.new.source(bit) is None and self.new.driver[bit][0] not in self.forced:
                for inverted in (False, True):
                    old_bit = self.equal_start(bit, inverted)
                    if old_bit is not None:
                        found = (inverted, old_bit)
                        break
            self.matches[bit] = found
        return self.matches[bit]

    def plan(self, bits):
        """The gates to copy, the nets to invert and the start nets to read for the bits."""
        gates, inverted, reused = set(), set(), set()
        order = list(bits)
        seen = set()
        while order:
            bit = order.pop()
            if bit in seen or bit in self.fixed or bit in self.start_sources:
                continue
            seen.add(bit)
            if self.new.source(bit) is not None:
                continue
            name = self.new.driver[bit][0]
            if name in self.copied:
                continue
            match = self.match(bit)
            if match:
                reused.add(match[1])
                if match[0]:
                    inverted.add(bit)
                continue
            gates.add(name)
            order.extend(self.new.inputs(name).values())
        return gates, inverted, reused

    def plan_of(self, bit):
        if bit not in self.plans:
            self.plans[bit] = self.plan([bit])
        return self.plans[bit]

    def commit(self, bits):
        gates, inverted, reused = self.plan(bits)
        self.plans.clear()
        self.copied |= gates
        for bit in sorted(inverted):
            self.fix(INVERTER, {"A": self.start_bit(self.match(bit)[1])}, bit)
        return len(gates), len(inverted), reused

    def fix(self, master, inputs, output=None):
        output = output or f"eco_fix_{len(self.fixes)}"
        self.fixes.append({"name": f"_fix{len(self.fixes)}_", "master": master,
                           "pins": dict(sorted({**inputs, "Y": output}.items()))})
        self.fixed.add(output)
        self.plans.clear()
        return output

    def start_source(self, old_bit):
        driver, pin = self.old.driver[old_bit]
        if driver == "port":
            return {"kind": "port", "name": pin}
        return {"kind": "inst", "inst": driver, "pin": pin}

    def start_bit(self, old_bit, source=None):
        """A bit of the patch that reads a start net, by its driver or by a given pin."""
        key = old_bit if source is None else (source["inst"], source["pin"])
        if key not in self.start_bits:
            bit = f"eco_start_{len(self.start_bits)}"
            self.start_bits[key] = bit
            self.start_sources[bit] = source or self.start_source(old_bit)
        return self.start_bits[key]

    def complement_cost(self, bit):
        if bit in self.complements or self.equal_start(bit, True) is not None:
            return 0
        return 1

    def complement(self, bit):
        if bit not in self.complements:
            old_bit = self.equal_start(bit, True)
            if old_bit is not None:
                self.complements[bit] = self.start_bit(old_bit)
            else:
                self.commit([bit])
                self.complements[bit] = self.fix(INVERTER, {"A": bit})
        return self.complements[bit]

    def cone_bits(self, bit):
        found = set()
        order = [bit]
        while order:
            current = order.pop()
            if self.new.source(current) is not None:
                continue
            for upstream in self.new.inputs(self.new.driver[current][0]).values():
                if upstream not in found:
                    found.add(upstream)
                    order.append(upstream)
        return found

    def choices(self, bit, old_bit, shared=()):
        """Selects and values that agree with the register input on every vector."""
        target = self.new_values.value[bit]
        difference = target ^ self.old_values.value[old_bit]
        if difference.bit_count() < EVIDENCE or old_bit in self.tainted:
            return None
        selects = []
        values = [("const", level, self.mask * level) for level in (0, 1)
                  if not (self.mask * level ^ target) & difference]
        for upstream in sorted(self.cone_bits(bit) | set(shared)):
            value = self.new_values.value.get(upstream)
            if value is None or upstream in CONSTANTS or upstream in self.new_clocks or not self.telling(value):
                continue
            for inverted in (0, 1):
                level = value ^ self.mask if inverted else value
                if not difference & (self.mask ^ level):
                    selects.append((upstream, inverted, level))
                if not (level ^ target) & difference:
                    values.append((upstream, inverted, level))
        return target, selects, values

    def correction_cost(self, select, value):
        bits = [select[0]] + ([value[0]] if value[0] != "const" else [])
        gates, inverted = set(), set()
        for bit in bits:
            plan = self.plan_of(bit)
            gates |= plan[0]
            inverted |= plan[1]
        cost = len(gates) + len(inverted) + 1
        if value[0] == "const":
            needs_complement = select[1] == value[1]
        else:
            needs_complement = True
            cost += value[1] and self.complement_cost(value[0])
        return cost + (needs_complement and self.complement_cost(select[0]))

    def best_correction(self, bit, old_bit, popularity):
        shared = {select for (select, _), count in popularity.items() if count > 1}
        found = self.choices(bit, old_bit, shared)
        if not found:
            return None
        target, selects, values = found
        best = None
        for value in values:
            disagree = value[2] ^ target
            for select in selects:
                if select[2] & disagree:
                    continue
                key = (self.correction_cost(select, value), value[0] != "const", -popularity.get(select[:2], 0),
                       self.new_values.depth[select[0]], select[:2], value[:2])
                if best is None or key < best[0]:
                    best = (key, select, value)
        return best

    def build_correction(self, select, value, register, pin):
        """The register input as select ? value : its start input, from kit cells."""
        before = len(self.copied), len(self.fixes)
        self.commit([select[0]] + ([value[0]] if value[0] != "const" else []))
        start = self.start_bit(None, {"kind": "inst", "inst": register, "pin": pin})
        self.register_inputs.add(start)
        if value[0] == "const" and value[1]:
            on = self.complement(select[0]) if select[1] else select[0]
            output = self.fix(EITHER, {"A": on, "B": start})
        elif value[0] == "const":
            off = select[0] if select[1] else self.complement(select[0])
            output = self.fix(BOTH, {"A": off, "B": start})
        else:
            level = self.complement(value[0]) if value[1] else value[0]
            on, off = select[0], self.complement(select[0])
            if select[1]:
                on, off = off, on
            # Two NAND2 stages rather than an AO22, so that the start path,
            # which ends at this register, gains the shortest delay.
            taken = self.fix(SELECT, {"A": on, "B": level})
            kept = self.fix(SELECT, {"A": off, "B": start})
            output = self.fix(SELECT, {"A": taken, "B": kept})
        return output, len(self.copied) - before[0], len(self.fixes) - before[1]


def build_patch(old, new, points, functions=None, components=None, whole=(), width=16384, seed=1):
    old_registers, new_registers = registers(old), registers(new)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    points = sorted(set(points) | {point for point in whole if point.rpartition(":")[0] not in added})

    changed = []
    labels = {}
    for point in points:
        for name, pin in point_pins(new, point):
            labels[(name, pin)] = point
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
    if functions is None or components is None:
        raise PatchError("patch needs the start layout (--start)")

    # Points named for a whole copy take their cones as they are, with no net
    # of theirs read from the start. A point whose difference shows on too
    # few vectors reads only start nets that were matched exactly.
    planner = Planner(old, new, functions, components, removed, width, seed)
    whole_labels = set(whole)
    rare = set()
    for item in changed:
        label = labels[(item["inst"], item["pin"])]
        old_bit = item["pin"] if item["inst"] == "port" else old.netlist.insts[item["inst"]][1].get(item["pin"])
        if old_bit is None or label in whole_labels:
            continue
        difference = planner.new_values.value[item["net"]] ^ planner.old_values.value[old_bit]
        if difference.bit_count() < EVIDENCE:
            rare.add(label)
            planner.exact_only |= planner.cone_bits(item["net"]) | {item["net"]}
    forced_bits = []
    for point in sorted(whole_labels):
        forced_bits += [new.netlist.insts[name][1][pin] if name != "port" else name
                        for name, pin in point_pins(new, point)]
    planner.force(new.cone(forced_bits))

    # Cones of the added registers come first, so that the changed points
    # can share what they build.
    methods = []
    counted = set()
    for name in added:
        master, pins = new.netlist.insts[name]
        clock_pins = new.cell(master)["clock_pins"]
        bits = [bit for pin, bit in new.inputs(name).items() if pin not in clock_pins]
        label = f"{name}:data"
        if label in whole_labels:
            cone = new.cone(bits) - counted
            counted |= cone
            methods.append({"point": label, "method": "whole copy", "gates": len(cone), "reused": 0})
            continue
        gates, inverted, reused = planner.commit(bits)
        methods.append({"point": label, "method": "reuse" if reused else "whole copy",
                        "gates": gates + inverted, "reused": len(reused)})

    # A select shared by many register inputs is preferred, so that it is
    # built once.
    candidates = {}
    popularity = {}
    for item in changed:
        if item["inst"] == "port" or labels[(item["inst"], item["pin"])] in whole_labels:
            continue
        old_bit = old.netlist.insts[item["inst"]][1].get(item["pin"])
        if old_bit is None or not old.cell(old.netlist.insts[item["inst"]][0])["state"]:
            continue
        found = planner.choices(item["net"], old_bit)
        if found:
            candidates[(item["inst"], item["pin"])] = old_bit
            for select in {select[:2] for select in found[1]}:
                popularity[select] = popularity.get(select, 0) + 1

    for item in changed:
        label = labels[(item["inst"], item["pin"])]
        if label in whole_labels:
            cone = new.cone([item["net"]]) - counted
            counted |= cone
            methods.append({"point": label, "method": "whole copy", "gates": len(cone), "reused": 0})
            continue
        gates, inverted, reused = planner.plan([item["net"]])
        cost = len(gates) + len(inverted)
        best = None
        if cost >= CORRECTION_FROM and (item["inst"], item["pin"]) in candidates:
            best = planner.best_correction(item["net"], candidates[(item["inst"], item["pin"])], popularity)
        if best is not None and best[0][0] < cost:
            _, select, value = best
            output, copied, fixes = planner.build_correction(select, value, item["inst"], item["pin"])
            item["net"] = output
            value_name = f"constant {value[1]}" if value[0] == "const" else ("!" * value[1]) + value[0]
            methods.append({"point": label, "method": "correction", "gates": copied + fixes,
                            "reused": 0, "select": ("!" * select[1]) + select[0], "value": value_name})
            continue
        gates, inverted, reused = planner.commit([item["net"]])
        methods.append({"point": label, "method": "reuse" if reused else "whole copy",
                        "gates": gates + inverted, "reused": len(reused), "rare": label in rare})

    # SOURCES
    # Every net that the patch reads and does not build comes from the start:
    # a register, macro, named cell or port as before, or a start net that
    # carries the same function.
    read = set()
    for name in added:
        master = new.netlist.insts[name][0]
        read.update(bit for pin, bit in new.inputs(name).items() if pin not in new.cell(master)["clock_pins"])
    for name in planner.copied:
        read.update(new.inputs(name).values())
    for gate in planner.fixes:
        read.update(bit for pin, bit in gate["pins"].items() if pin != "Y")
    used = read | {item["net"] for item in changed}
    for name in added:
        used.update(new.inputs(name).values())
    sources = {}
    reused_nets = set()
    for bit in sorted(used):
        if bit in planner.start_sources:
            sources[bit] = planner.start_sources[bit]
            if bit not in planner.register_inputs:
                reused_nets.add(bit)
            continue
        if bit in planner.fixed:
            continue
        start = new.source(bit)
        if start is None:
            if new.driver[bit][0] in planner.copied:
                continue
            match = planner.match(bit)
            if match is None or match[0]:
                raise PatchError(f"{bit} is read by the patch but neither built nor matched")
            sources[bit] = planner.start_source(match[1])
            reused_nets.add(bit)
        elif start[0] == "inst" and start[1] in added:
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

    patch = {
        "points": points,
        "changed": changed,
        "registers_added": added_entries,
        "registers_removed": removed,
        "gates": [describe(name) for name in sorted(planner.copied)] + planner.fixes,
        "sources": sources,
    }
    summary = {
        "copied": len(planner.copied),
        "corrections": sum(1 for gate in planner.fixes if gate["pins"]["Y"].startswith("eco_fix_")),
        "inverted": sum(1 for gate in planner.fixes if not gate["pins"]["Y"].startswith("eco_fix_")),
        "reused": len({json.dumps(sources[bit], sort_keys=True) for bit in reused_nets}),
        "read": len({json.dumps(sources[bit], sort_keys=True) for bit in read
                     if bit in sources and sources[bit]["kind"] in ("inst", "port")}),
        "changed_drivers": len(planner.changed_drivers),
        "checks": planner.checks,
        "methods": methods,
    }
    return patch, summary


# PATCHED NETLIST
# The start netlist with the patch applied as the layout stage applies it:
# removed registers gone, added registers and gates in, changed pins on their
# new nets. An equivalence run against the new netlist proves the patch.
def verilog_net(netlist, bit):
    if bit in CONSTANTS:
        return bit
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match.group(1) in netlist.widths:
        return f"{escaped(match.group(1))}[{match.group(2)}]"
    return escaped(bit)


def instance_span(text, name, path):
    match = re.search(r"\n[ \t]*\S+[ \t]+" + re.escape(escaped(name)) + r"\s*\(", text)
    if not match:
        raise PatchError(f"{path}: instance {name} not found")
    return match.start(), text.index(");", match.end()) + 2


def write_patched(old, new, patch, path):
    text = Path(old.netlist.path).read_text()
    if "eco_net_" in text:
        raise PatchError(f"{old.netlist.path}: names starting eco_net_ clash with the patch's")
    names = {}
    wires = []

    def net(bit):
        if bit not in names:
            source = patch["sources"].get(bit)
            if source is None or source["kind"] == "new":
                names[bit] = f"eco_net_{len(wires)}"
                wires.append(names[bit])
            elif source["kind"] == "const":
                names[bit] = f"1'b{source['value']}"
            elif source["kind"] == "port":
                names[bit] = verilog_net(old.netlist, source["name"])
            else:
                pins = old.netlist.insts.get(source["inst"], (None, {}))[1]
                if source["pin"] not in pins:
                    raise PatchError(f"{old.netlist.path}: {source['inst']} has no net on {source['pin']}")
                names[bit] = verilog_net(old.netlist, pins[source["pin"]])
        return names[bit]

    def instance(master, name, pins):
        if name in old.netlist.insts:
            raise PatchError(f"{old.netlist.path}: instance {name} is there already")
        for pin, bit in pins.items():
            if "[" in pin:
                raise PatchError(f"{name}: bus pin {pin} is not written")
            source = patch["sources"].get(bit)
            if new.direction(master, pin) == "output" and source is not None and source["kind"] != "new":
                raise PatchError(f"{name} drives {bit}, which the patch also reads from the start")
        connections = ", ".join(f".{pin}({net(bit)})" for pin, bit in pins.items())
        return f"  {master} {escaped(name)} ({connections});\n"

    for item in patch["changed"]:
        if item["inst"] == "port":
            raise PatchError(f"output port {item['pin']} changes, which the patch does not take")
        start, end = instance_span(text, item["inst"], old.netlist.path)
        pattern = re.compile(r"(\." + re.escape(item["pin"]) + r"\s*\()[^()]*(\))")
        if len(pattern.findall(text, start, end)) != 1:
            raise PatchError(f"{old.netlist.path}: {item['inst']} has no single pin {item['pin']}")
        body = pattern.sub(lambda match: match.group(1) + net(item["net"]) + match.group(2), text[start:end])
        text = text[:start] + body + text[end:]
    for name in patch["registers_removed"]:
        start, end = instance_span(text, name, old.netlist.path)
        text = text[:start] + text[end:]

    added = [instance(entry["master"], entry["name"], entry["pins"]) for entry in patch["registers_added"]]
    added += [instance(gate["master"], "eco_" + gate["name"].strip("_"), gate["pins"])
              for gate in patch["gates"]]
    header = re.search(r"\bmodule\s+\S+\s*\(", text)
    body = text.index(");", header.end()) + 2
    text = text[:body] + "".join(f"\n  wire {wire};" for wire in wires) + text[body:]
    end = text.rindex("endmodule")
    Path(path).write_text(text[:end] + "".join(added) + text[end:])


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


def report_lines(patch, summary):
    lines = [
        f"points that differ   {len(patch['points'])}",
        f"pins reconnected     {len(patch['changed'])}",
        f"registers added      {len(patch['registers_added'])}",
        f"registers removed    {len(patch['registers_removed'])}",
        f"gates to copy        {len(patch['gates'])}",
        f"  copied             {summary['copied']}",
        f"  corrections        {summary['corrections']}",
        f"  reuse inverters    {summary['inverted']}",
        f"start nets reused    {summary['reused']}",
        f"start nets read      {summary['read']}",
        "",
        "points by method",
    ]
    for record in summary["methods"]:
        line = f"  {record['point']}  {record['method']}, {record['gates']} gates"
        if record["method"] == "correction":
            line += f", select {record['select']}, value {record['value']}"
        elif record["reused"]:
            line += f", {record['reused']} start nets"
        if record.get("rare"):
            line += f", exact matches only (differs on fewer than {EVIDENCE} vectors)"
        lines.append(line)
    lines += ["", "registers added"]
    lines += [f"  {item['name']} ({item['master']}, clocked beside {item['clock_siblings'][0]})"
              for item in patch["registers_added"]]
    lines += ["", "registers removed"] + [f"  {name}" for name in patch["registers_removed"]]
    checks = summary["checks"]
    lines += [
        "",
        f"matches checked on every input combination   {checks['exact']}",
        f"matches resting on signatures and the proof  {checks['simulated']}",
        f"matches refused for other inputs             {checks['support']}",
        f"start gates that the layout removed or changed in function  {summary['changed_drivers']}",
    ]
    return lines


def read_points(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["cut", "patch"])
    parser.add_argument("--old", required=True, type=Path, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, type=Path, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, type=Path)
    parser.add_argument("--folder", type=Path, help="cut: where the two cut netlists go")
    parser.add_argument("--points", type=Path, help="patch: the points that differ, one a line")
    parser.add_argument("--start", type=Path, help="patch: DEF of the start layout")
    parser.add_argument("--whole", type=Path, help="patch: points whose cones are copied whole, one a line")
    parser.add_argument("--out", type=Path, help="patch: the patch, JSON")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--patched", type=Path, help="patch: the start netlist with the patch applied")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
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
        points = read_points(args.points)
        whole = read_points(args.whole) if args.whole else []
        components = read_components(args.start) if args.start else None
        patch, summary = build_patch(old, new, points, Functions(cells), components, whole,
                                     args.vectors, args.seed)
        if args.patched:
            write_patched(old, new, patch, args.patched)
    except PatchError as error:
        sys.exit(f"eco_diff: {error}")

    if not patch["changed"] and not patch["registers_added"] and not patch["registers_removed"]:
        sys.exit("eco_diff: the two netlists have no functional difference")
    args.out.write_text(json.dumps(patch, indent=1) + "\n")
    args.out.with_suffix(".tcl").write_text(f"set patch {tcl_value(patch)}\n")
    lines = report_lines(patch, summary)
    if args.report:
        args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))


if __name__ == "__main__":
    main()
