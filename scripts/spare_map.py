#!/usr/bin/env python3
"""Maps a proven functional patch onto the spare cells of a routed layout, as pin moves alone."""

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

import eco_diff
from eco_diff import PatchError, escaped

SCAN_OUTPUT = "scan_out"
FIRST_RENAMED = 10_000_000
LOCKUP_VIEW = "BUFx2_ASAP7_75t_R"


# LOGICAL VIEW
# The patch is computed on the layout's own netlist, so that every start net
# that it reads is a net of the layout. Physical cells and unused spares are
# left out. Gates that the layout named (buffers of repair, hold and
# isolation, tie cells) take generated names, so that the patch looks
# through them as through any gate, and scan_out becomes a wire, as the
# equivalence check of the final netlist takes it.
def net_text(netlist, bit):
    """A net in Verilog. Nets of an earlier patch are renamed, since the new patch names its own alike."""
    if bit.startswith("eco_net_"):
        bit = "start_patch_" + bit[len("eco_net_"):]
    return eco_diff.verilog_net(netlist, bit)


def connections(netlist, pins):
    """Pin connections, with the bits of a bus pin joined again, highest first."""
    buses = {}
    for pin, bit in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = bit
    words = []
    for pin, bit in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if not match:
            words.append(f".{pin}({net_text(netlist, bit)})")
        elif match.group(1) in buses:
            bits = buses.pop(match.group(1))
            if sorted(bits) != list(range(len(bits))):
                raise PatchError(f"bus pin {match.group(1)} has bits {sorted(bits)}")
            joined = ", ".join(net_text(netlist, bits[index]) for index in reversed(range(len(bits))))
            words.append(f".{match.group(1)}({{{joined}}})")
    return ", ".join(words)


def loads_of(netlist, cells):
    loads = {}
    for name, (master, pins) in netlist.insts.items():
        if master not in cells:
            continue
        for pin, bit in pins.items():
            if cells[master]["pins"].get(pin.split("[")[0]) == "input":
                loads.setdefault(bit, []).append((name, pin))
    return loads


def unused_spares(netlist, cells):
    """Spare cells whose outputs drive nothing, and the tie cells that feed only those."""
    loads = loads_of(netlist, cells)
    dropped = set()
    for _ in range(2):
        for name, (master, pins) in netlist.insts.items():
            if not name.startswith("spare_") or name in dropped or master not in cells:
                continue
            outputs = [bit for pin, bit in pins.items() if cells[master]["pins"].get(pin) == "output"]
            if all(bit not in netlist.ports and all(load in dropped for load, _ in loads.get(bit, []))
                   for bit in outputs):
                dropped.add(name)
    return dropped


def lockup_buffers(layout, new, cells, dropped):
    """Latches that the layout added to the scan path, each seen as a buffer.

    They pass scan data alone, which the functional view holds still, and
    would otherwise count as registers that the patch removes.
    """
    loads = loads_of(layout, cells)
    views = {}
    for name, (master, pins) in layout.insts.items():
        if name in dropped or name in new.insts or not cells[master]["state"] or master.startswith("fakeram"):
            continue
        outputs = [bit for pin, bit in pins.items() if cells[master]["pins"].get(pin) == "output"]
        if len(outputs) != 1 or "D" not in pins:
            continue
        if loads.get(outputs[0]) and all(pin == "SI" for _, pin in loads[outputs[0]]):
            views[name] = (LOCKUP_VIEW, {"A": pins["D"], "Y": outputs[0]})
    return views


def write_view(layout, new, cells, out, components, renames):
    keep_names = set(new.insts)
    dropped = unused_spares(layout, cells) | {name for name, (master, _) in layout.insts.items() if master not in cells}
    views = lockup_buffers(layout, new, cells, dropped)
    mapping = {}
    number = FIRST_RENAMED
    for name in sorted(layout.insts):
        master = views.get(name, layout.insts[name])[0]
        if name in dropped or eco_diff.GENERATED_NAME.match(name) or name in keep_names:
            continue
        if cells[master]["state"] or master.startswith("fakeram"):
            continue
        while f"_{number}_" in layout.insts:
            number += 1
        mapping[name] = f"_{number}_"
        number += 1

    if SCAN_OUTPUT not in layout.widths and SCAN_OUTPUT not in layout.ports:
        raise PatchError(f"{layout.path}: no port {SCAN_OUTPUT}")
    port_names = []
    for bit in layout.ports:
        base = bit.split("[")[0] if bit.split("[")[0] in layout.widths else bit
        if base not in port_names and base != SCAN_OUTPUT:
            port_names.append(base)
    lines = [f"module scad_wbe ({', '.join(escaped(name) for name in port_names)});"]
    declared = set()
    for base in port_names + [SCAN_OUTPUT]:
        bit = f"{base}[{layout.widths[base][0]}]" if base in layout.widths else base
        direction = layout.ports[bit] if base != SCAN_OUTPUT else "wire"
        width = f" [{layout.widths[base][0]}:{layout.widths[base][1]}]" if base in layout.widths else ""
        lines.append(f"  {direction}{width} {escaped(base)};")
        declared.add(base)
    instances = []
    for name in sorted(layout.insts):
        if name in dropped:
            continue
        master, pins = views.get(name, layout.insts[name])
        for bit in pins.values():
            if bit in eco_diff.CONSTANTS:
                continue
            base = bit.split("[")[0] if re.fullmatch(r".+\[\d+\]", bit) and bit.split("[")[0] in layout.widths else bit
            if base not in declared:
                width = f" [{layout.widths[base][0]}:{layout.widths[base][1]}]" if base in layout.widths else ""
                lines.append(f"  wire{width} {net_text(layout, base) if not width else escaped(base)};")
                declared.add(base)
        instances.append(f"  {master} {escaped(mapping.get(name, name))} ({connections(layout, pins)});")
    out.write_text("\n".join(lines + instances + ["endmodule", ""]))

    kept = [(mapping.get(name, name), views.get(name, layout.insts[name])[0])
            for name in sorted(layout.insts) if name not in dropped]
    components.write_text(f"COMPONENTS {len(kept)} ;\n" + "".join(f"- {name} {master} ;\n" for name, master in kept)
                          + "END COMPONENTS\n")
    renames.write_text(json.dumps({renamed: name for name, renamed in sorted(mapping.items())}, indent=1) + "\n")
    return len(dropped), len(mapping)


def write_plain_view(netlist_path, out):
    """A netlist with scan_out turned into a wire."""
    text = Path(netlist_path).read_text()
    header = re.search(r"\bmodule\s+scad_wbe\s*\((.*?)\);", text, re.S)
    if not header:
        raise PatchError(f"{netlist_path}: no module scad_wbe")
    ports = [port.strip() for port in header[1].split(",")]
    if SCAN_OUTPUT not in ports:
        raise PatchError(f"{netlist_path}: no port {SCAN_OUTPUT}")
    kept = ", ".join(port for port in ports if port != SCAN_OUTPUT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+\[\d+:\d+\])?\s+{SCAN_OUTPUT}\s*;", rf"wire\1 {SCAN_OUTPUT};", text, count=1)
    if count != 1:
        raise PatchError(f"{netlist_path}: no declaration of the output {SCAN_OUTPUT}")
    out.write_text(text)


# START LAYOUT
def read_positions(path):
    """Placed origin of every component in um, by name."""
    positions = {}
    scale = None
    inside = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if scale is None:
                units = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if units:
                    scale = float(units.group(1))
                continue
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return positions
            match = placed.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                positions[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    raise PatchError(f"{path}: no complete COMPONENTS section")


def read_spare_places(path):
    """Cluster tie cell positions, and each spare flop's clock, leaf and distance to that leaf."""
    clusters = {}
    flops = {}
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("spare gate clusters"):
            section = "clusters"
        elif line.startswith("spare flops by clock"):
            section = "counts"
        elif line.startswith("spare flops"):
            section = "flops"
        elif section == "clusters" and re.fullmatch(r"\s+\d+\s+[\d.]+\s+[\d.]+", line):
            index, x, y = line.split()
            clusters[int(index)] = (float(x), float(y))
        elif section == "flops" and re.fullmatch(r"\s+spare_\S+\s+\S+\s+\S+\s+[\d.]+", line):
            name, clock, leaf, distance = line.split()
            flops[name] = {"clock": clock, "leaf": leaf, "leaf_um": float(distance)}
        elif section != "counts":
            raise PatchError(f"{path}:{number}: cannot parse: {line.strip()}")
    if not clusters or not flops:
        raise PatchError(f"{path}: no spare clusters or flops listed")
    return clusters, flops


def read_cluster_kinds(path):
    found = re.findall(r"^\s*set\s+spare_cluster_gates\s*\{([^}]*)\}", Path(path).read_text(), re.M)
    if len(found) != 1:
        raise PatchError(f"{path} sets spare_cluster_gates {len(found)} times, not once")
    words = found[0].split()
    return dict(zip(words[0::2], words[1::2]))


def tree_of(net):
    """The clock tree that a leaf net belongs to, from the router's leaf names."""
    match = re.fullmatch(r"clknet_leaf_\d+_(.+)", net)
    return match.group(1) if match else None


# TARGETS
# Each changed register input and each input of an added register is a
# function of the registers, ports and kept cells that the proven patch
# reads, and of the added registers' outputs. All are tabled on every
# combination of those inputs.
class Tables:
    def __init__(self, start, functions, patch):
        self.start = start
        self.functions = functions
        self.patch = patch
        self.drivers = {}
        for gate in patch["gates"]:
            for pin, bit in gate["pins"].items():
                if functions.cells[gate["master"]]["pins"].get(pin) == "output":
                    self.drivers[bit] = gate

    def source_net(self, source):
        if source["kind"] == "inst":
            pins = self.start.netlist.insts[source["inst"]][1]
            if source["pin"] not in pins:
                raise PatchError(f"{source['inst']} has no net on {source['pin']}")
            return pins[source["pin"]]
        if source["kind"] == "port":
            return source["name"]
        return None

    def support(self, bit, found=None):
        found = set() if found is None else found
        order = [bit]
        seen = set()
        while order:
            current = order.pop()
            if current in seen or current in eco_diff.CONSTANTS:
                continue
            seen.add(current)
            source = self.patch["sources"].get(current)
            if source is not None:
                if source["kind"] == "new":
                    found.add(("new", source["inst"], source["pin"]))
                elif source["kind"] != "const":
                    found |= self.start.support(self.source_net(source))
                continue
            gate = self.drivers.get(current)
            if gate is None:
                raise PatchError(f"patch net {current} has neither source nor gate")
            order += [net for pin, net in gate["pins"].items()
                      if self.functions.cells[gate["master"]]["pins"].get(pin) == "input"]
        return found

    def value(self, bit, patterns, mask, values):
        if bit in values:
            return values[bit]
        if bit in eco_diff.CONSTANTS:
            return mask if eco_diff.CONSTANTS[bit] else 0
        source = self.patch["sources"].get(bit)
        if source is not None:
            if source["kind"] == "new":
                result = patterns[("new", source["inst"], source["pin"])]
            elif source["kind"] == "const":
                result = mask if source["value"] else 0
            else:
                result = eco_diff.evaluate(self.start, self.functions, self.source_net(source), patterns, mask)
        else:
            gate = self.drivers[bit]
            pin = next(pin for pin, net in gate["pins"].items() if net == bit)
            evaluator, names = self.functions.get(gate["master"], pin)
            result = evaluator(mask, *[self.value(gate["pins"][name], patterns, mask, values) for name in names])
        values[bit] = result
        return result


def divisor_tables(start, order, functions, support, patterns, mask, excluded):
    """Start nets that depend on the support alone, by table, with constants and excluded nets left out."""
    values = {}
    for bit, (name, pin) in start.driver.items():
        key = ("port", pin) if name == "port" else (("inst", name, pin) if name in start.boundary else None)
        if key is not None and key in support:
            values[bit] = patterns[key]
    for name in order:
        inputs = start.inputs(name)
        if not all(bit in values or bit in eco_diff.CONSTANTS for bit in inputs.values()):
            continue
        master = start.netlist.insts[name][0]
        for pin, bit in start.outputs(name).items():
            evaluator, names = functions.get(master, pin)
            values[bit] = evaluator(mask, *[values[inputs[item]] if inputs[item] in values
                                            else (mask if eco_diff.CONSTANTS[inputs[item]] else 0)
                                            for item in names])
    return {bit: value for bit, value in values.items() if bit not in excluded and value not in (0, mask)}


# RESYNTHESIS
# The targets are rebuilt from start nets by splitting off, step by step,
# the start net that covers most of what is left: an OR with a net that is
# never 1 where the target is 0, or an AND with a net that is never 0 where
# the target is 1. Where no net helps, a multiplexer on an input splits the
# target in two. Nodes are tuples: ("leaf", signal), ("not", a), ("and", a,
# b), ("or", a, b), ("mux", select, high, low) and ("zero",).
MAX_DEPTH = 14

# Prices of the one-a-cluster cells against a NAND2, tried in every pair.
PRICES = (1.0, 1.5, 2.5)


class Resynthesis:
    def __init__(self, divisors, variables, mask):
        self.divisors = divisors        # [(table, signal)]
        self.variables = variables      # [(table, signal)]
        self.mask = mask

    def size(self, node):
        if node[0] in ("leaf", "zero"):
            return 0
        return 1 + sum(self.size(child) for child in node[1:] if isinstance(child, tuple))

    def run(self, on, off, depth=0):
        mask = self.mask
        if on == 0:
            return ("zero",)
        if depth > MAX_DEPTH:
            raise PatchError("no network found within the depth limit")
        for table, signal in self.divisors:
            if not on & ~table & mask and not table & off:
                return ("leaf", signal)
        for table, signal in self.divisors:
            if not on & table and not off & ~table & mask:
                return ("not", ("leaf", signal))

        either = None
        both = None
        for table, signal in self.divisors:
            for inverted in (False, True):
                level = mask ^ table if inverted else table
                node = ("not", ("leaf", signal)) if inverted else ("leaf", signal)
                if not level & off:
                    gain = (level & on).bit_count()
                    if gain and (either is None or gain > either[0]):
                        either = (gain, level, node)
                if not on & ~level & mask:
                    gain = (off & ~level & mask).bit_count()
                    if gain and (both is None or gain > both[0]):
                        both = (gain, level, node)

        choices = []
        if either is not None:
            choices.append(("either", either[0] / on.bit_count(), either))
        if both is not None:
            choices.append(("both", both[0] / off.bit_count(), both))
        choices.sort(key=lambda item: -item[1])
        if depth >= 2:
            choices = choices[:1]
        best = None
        for kind, _, (_, level, node) in choices:
            if kind == "either":
                rest = self.run(on & ~level & mask, off, depth + 1)
                candidate = ("or", node, rest)
            else:
                rest = self.run(on, off & level, depth + 1)
                candidate = ("and", node, rest)
            if best is None or self.size(candidate) < self.size(best):
                best = candidate
        if best is not None:
            return best

        # Split on the input that leaves the smaller halves.
        split = None
        for table, signal in self.variables:
            score = max((on & table).bit_count() + (off & table).bit_count(),
                        (on & ~table).bit_count() + (off & ~table).bit_count())
            if (on & table or off & table) and (on & ~table or off & ~table):
                if split is None or score < split[0]:
                    split = (score, table, signal)
        if split is None:
            raise PatchError("a target cannot be split on any of its inputs")
        _, table, signal = split
        high = self.run(on & table, off & table, depth + 1)
        low = self.run(on & ~table & mask, off & ~table & mask, depth + 1)
        return ("mux", ("leaf", signal), high, low)


# SPARE FUNCTIONS
# A mapped cell is (kind, pins), each pin on a signal: ("net", name) for a
# start net, ("flop", register) for an added register's QN, ("zero",) for the
# cluster's tie net, or ("cell", index) for another mapped cell's output.
# AOI21, OAI21 and AO21 are the 22 cells with the B inputs joined, and the
# multiplexer is the cluster's AO22 with its INVx1 on the select.
KINDS = {
    "INV": {"A": 0},
    "NAND2": {"A": 0, "B": 1},
    "NOR2": {"A": 0, "B": 1},
    "AOI22": {"A1": 0, "A2": 1, "B1": 2, "B2": 3},
    "OAI22": {"A1": 0, "A2": 1, "B1": 2, "B2": 3},
    "AO22": {"A1": 0, "A2": 1, "B1": 2, "B2": 3},
    "MUX": {"A1": 0, "B1": 1, "B2": 2},
}


def kind_value(kind, inputs, mask):
    if kind == "INV":
        return mask ^ inputs[0]
    if kind == "NAND2":
        return mask ^ (inputs[0] & inputs[1])
    if kind == "NOR2":
        return mask ^ (inputs[0] | inputs[1])
    if kind == "AOI22":
        return mask ^ (inputs[0] & inputs[1] | inputs[2] & inputs[3])
    if kind == "OAI22":
        return mask ^ ((inputs[0] | inputs[1]) & (inputs[2] | inputs[3]))
    if kind == "AO22":
        return inputs[0] & inputs[1] | inputs[2] & inputs[3]
    if kind == "MUX":
        return inputs[0] & (mask ^ inputs[2]) | inputs[1] & inputs[2]
    raise PatchError(f"no spare function {kind}")


def check_kinds(functions, masters):
    """The spare cells compute what the mapping takes them for, on every input combination."""
    for kind, master in masters.items():
        if kind == "MUX":
            continue
        pins = list(KINDS[kind])
        patterns, mask = eco_diff.exhaustive(pins)
        evaluator, names = functions.get(master, "Y")
        if sorted(names) != sorted(pins):
            raise PatchError(f"{master} reads {names}, the mapping takes {pins}")
        found = evaluator(mask, *[patterns[name] for name in names])
        if found != kind_value(kind, [patterns[pin] for pin in pins], mask):
            raise PatchError(f"{master} does not compute {kind}")


class Mapper:
    """Covers the networks with spare functions, fewest cells first, sharing equal cells."""

    def __init__(self, complements, weights):
        self.complements = complements
        self.weights = weights
        self.memo = {}
        self.cells = []
        self.index = {}

    @staticmethod
    def pair(node, kind):
        """The two inputs of an AND or OR, also through an inverter on the other kind."""
        other = "or" if kind == "and" else "and"
        if node[0] == kind:
            return node[1], node[2]
        if node[0] == "not" and node[1][0] == other:
            return ("not", node[1][1]), ("not", node[1][2])
        return None

    def best(self, node, inverted):
        key = (node, inverted)
        if key in self.memo:
            return self.memo[key]
        options = []
        kind = node[0]
        if kind == "leaf":
            if not inverted:
                options.append((0, ("signal", node[1])))
            elif node[1] in self.complements:
                options.append((0, ("signal", self.complements[node[1]])))
            else:
                options.append(self.cell("INV", [self.best(node, False)]))
        elif kind == "zero":
            options.append((0, ("signal", ("zero",))) if not inverted
                           else self.cell("INV", [self.best(node, False)]))
        elif kind == "not":
            options.append(self.best(node[1], not inverted))
        elif kind in ("and", "or"):
            first, second = node[1], node[2]
            # Inverting cells: NAND2 and OAI for AND, NOR2 and AOI for OR.
            joined = "OAI22" if kind == "and" else "AOI22"
            simple = "NAND2" if kind == "and" else "NOR2"
            inner = "or" if kind == "and" else "and"
            if inverted:
                options.append(self.cell(simple, [self.best(first, False), self.best(second, False)]))
                pairs = [self.pair(first, inner), self.pair(second, inner)]
                if pairs[0] and pairs[1]:
                    options.append(self.cell(joined, [self.best(item, False) for item in pairs[0] + pairs[1]]))
                for pair, other in ((pairs[0], second), (pairs[1], first)):
                    if pair:
                        rest = self.best(other, False)
                        options.append(self.cell(joined, [self.best(pair[0], False), self.best(pair[1], False),
                                                          rest, rest]))
            else:
                dual = "NOR2" if kind == "and" else "NAND2"
                options.append(self.cell(dual, [self.best(first, True), self.best(second, True)]))
                if kind == "and":
                    a, b = self.best(first, False), self.best(second, False)
                    options.append(self.cell("AO22", [a, b, a, b]))
                else:
                    pairs = [self.pair(first, "and"), self.pair(second, "and")]
                    if pairs[0] and pairs[1]:
                        options.append(self.cell("AO22", [self.best(item, False) for item in pairs[0] + pairs[1]]))
                    for pair, other in ((pairs[0], second), (pairs[1], first)):
                        if pair:
                            rest = self.best(other, False)
                            options.append(self.cell("AO22", [self.best(pair[0], False), self.best(pair[1], False),
                                                              rest, rest]))
                    a, b = self.best(first, False), self.best(second, False)
                    options.append(self.cell("AO22", [a, a, b, b]))
                options.append(self.cell("INV", [self.best(node, True)]))
        elif kind == "mux":
            select, high, low = node[1], node[2], node[3]
            options.append(self.cell("MUX", [self.best(low, inverted), self.best(high, inverted),
                                             self.best(select, False)]))
        else:
            raise PatchError(f"unknown node {kind}")
        result = min(options, key=lambda item: (item[0], repr(item[1])))
        self.memo[key] = result
        return result

    def cell(self, kind, inputs):
        """A cell plan: its cost counts each cell below once."""
        plans = {}

        def collect(plan):
            if plan[0] == "cell":
                if plan not in plans:
                    plans[plan] = True
                    for item in plan[2]:
                        collect(item)

        plan = ("cell", kind, tuple(item[1] for item in inputs))
        collect(plan)
        cost = sum(self.weights.get(item[1], 1.0) for item in plans)
        return (cost, plan)

    def build(self, plan):
        """Cells of a plan, each equal cell once; the signal of its output."""
        if plan[0] == "signal":
            return plan[1]
        inputs = tuple(self.build(item) for item in plan[2])
        key = (plan[1], inputs)
        if key not in self.index:
            self.index[key] = len(self.cells)
            self.cells.append({"kind": plan[1], "inputs": list(inputs)})
        return ("cell", self.index[key])


# PLACES
def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Places:
    """Picks a spare cell for every mapped cell and a spare flop for every added register."""

    def __init__(self, positions, kinds, clusters, flops):
        self.positions = positions
        self.slots = {}
        for index in sorted(clusters):
            for member, cell in kinds.items():
                name = f"spare_cluster_{index}_{member}"
                if name not in positions:
                    raise PatchError(f"spare cell {name} has no place in the start layout")
                self.slots[name] = (index, member, cell)
        self.kinds = kinds
        self.clusters = clusters
        self.flops = flops

    def members(self, kind):
        """Cluster members that can take a function, in order of preference."""
        cells = {"INV": ("INVx2", "INVx1"), "NAND2": ("NAND2x1",), "NOR2": ("NOR2x1",),
                 "AOI22": ("AOI22x1",), "OAI22": ("OAI22x1",), "AO22": ("AO22x1",)}
        if kind == "MUX":
            andor = [member for member, cell in self.kinds.items() if cell == "AO22x1"]
            select = [member for member, cell in self.kinds.items() if cell == "INVx1"]
            return [(andor[0], select[-1])] if andor and select else []
        found = []
        for cell in cells[kind]:
            found += [(member,) for member, item in sorted(self.kinds.items()) if item == cell
                      and not (kind == "INV" and member.startswith("mux_"))]
        if kind == "INV":
            found += [(member,) for member, item in sorted(self.kinds.items()) if item == "INVx1"
                      and member.startswith("mux_")]
        return found

    def choose(self, items, endpoints, rounds=4):
        """Each item on the free spare nearest the other ends of the nets it joins.

        items: name -> {"kind", "signals"}; endpoints: signal -> fixed points.
        """
        taken = {}
        placed = {}

        def points(signal, item):
            found = list(endpoints.get(signal, []))
            for other, (where, _) in placed.items():
                if other != item and signal in items[other]["signals"]:
                    found.append(where)
            return found

        def cost(item, where):
            total = 0.0
            for signal in items[item]["signals"]:
                others = points(signal, item)
                if others:
                    total += min(manhattan(where, point) for point in others)
            return total + items[item].get("extra", {}).get(where, 0.0)

        order = list(items)
        for _ in range(rounds):
            for item in order:
                if item in placed:
                    for name in placed.pop(item)[1]:
                        taken.pop(name)
                best = None
                for where, names in self.candidates(items[item]):
                    if any(name in taken for name in names):
                        continue
                    key = (round(cost(item, where), 3), names)
                    if best is None or key < best[0]:
                        best = (key, where, names)
                if best is None:
                    raise PatchError(f"no free spare for {item} ({items[item]['kind']})")
                placed[item] = (best[1], best[2])
                for name in best[2]:
                    taken[name] = item
        return {item: names for item, (_, names) in placed.items()}, cost, placed

    def candidates(self, item):
        if item["kind"] == "FLOP":
            for name, flop in sorted(self.flops.items()):
                if tree_of(flop["leaf"]) == item["tree"]:
                    yield self.positions[name], (name,)
            return
        for index in sorted(self.clusters):
            for members in self.members(item["kind"]):
                names = tuple(f"spare_cluster_{index}_{member}" for member in members)
                yield self.positions[names[0]], names


# EDITS
def label_of(name):
    return re.sub(r"\W+", "_", name.split("$")[0].split(".")[-1]).strip("_")


def apply_edits(text, path, netlist, connect, new_nets):
    """The layout netlist with every pin on its new net."""
    fresh = set(new_nets)
    by_instance = {}
    for item in connect:
        by_instance.setdefault(item["inst"], []).append(item)
    for name, items in sorted(by_instance.items()):
        start, end = eco_diff.instance_span(text, name, path)
        body = text[start:end]
        for item in items:
            net = item["net"] if item["net"] in fresh else eco_diff.verilog_net(netlist, item["net"])
            pattern = re.compile(r"(\." + re.escape(item["pin"]) + r"\s*\()[^()]*(\))")
            found = pattern.findall(body)
            if len(found) > 1:
                raise PatchError(f"{name} has pin {item['pin']} twice")
            if found:
                body = pattern.sub(lambda match: match.group(1) + net + match.group(2), body)
            else:
                close = body.rindex(")")
                body = body[:close].rstrip() + f",\n    .{item['pin']}({net})" + body[close:]
        text = text[:start] + body + text[end:]
    header = re.search(r"\bmodule\s+\S+\s*\(", text)
    after = text.index(");", header.end()) + 2
    return text[:after] + "".join(f"\n wire {net};" for net in new_nets) + text[after:]


# MAPPING
def build_mapping(args, cells, functions):
    patch = json.loads(args.patch.read_text())
    renamed = json.loads((args.view / "renamed.json").read_text())
    start = eco_diff.Design(eco_diff.Netlist(args.view / "start.v"), cells)
    layout = eco_diff.Netlist(args.layout)
    positions = read_positions(args.def_file)
    clusters, flops = read_spare_places(args.spares)
    kinds = read_cluster_kinds(args.settings)
    masters = {member: f"{cell}_ASAP7_75t_R" for member, cell in kinds.items()}
    kind_masters = {"INV": "INVx2_ASAP7_75t_R", "NAND2": "NAND2x1_ASAP7_75t_R", "NOR2": "NOR2x1_ASAP7_75t_R",
                    "AOI22": "AOI22x1_ASAP7_75t_R", "OAI22": "OAI22x1_ASAP7_75t_R", "AO22": "AO22x1_ASAP7_75t_R"}
    check_kinds(functions, kind_masters)
    if patch["registers_removed"]:
        raise PatchError("the patch removes registers, which a metal change cannot")

    def layout_name(name):
        return renamed.get(name, name)

    def layout_net(net):
        return "eco_net_" + net[len("start_patch_"):] if net.startswith("start_patch_") else net

    # Nets of the layout by their pins' places.
    layout_pins = {}
    for name, (master, pins) in layout.insts.items():
        for bit in pins.values():
            if name in positions:
                layout_pins.setdefault(bit, []).append(positions[name])

    lockups = {name for name, real in renamed.items() if start.netlist.insts[name][0] == LOCKUP_VIEW
               and real in layout.insts and cells[layout.insts[real][0]]["state"]}
    excluded = set(start.clock_nets(eco_diff.CLOCK_PORTS))
    excluded |= {bit for name in lockups for bit in start.outputs(name).values()}
    for net in args.avoid_net:
        if net not in layout_pins:
            raise PatchError(f"net {net} to avoid is not in the layout")
        excluded.add("start_patch_" + net[len("eco_net_"):] if net.startswith("eco_net_") else net)
    tables = Tables(start, functions, patch)
    order = start.gate_order()

    targets = []
    for item in patch["changed"]:
        if item["inst"] == "port":
            raise PatchError(f"output port {item['pin']} changes, which the mapping does not take")
        targets.append({"inst": item["inst"], "pin": item["pin"], "net": item["net"], "added": False})
    added = {}
    for entry in patch["registers_added"]:
        clock_pins = cells[entry["master"]]["clock_pins"]
        outputs = [pin for pin in entry["pins"] if cells[entry["master"]]["pins"].get(pin) == "output"]
        if outputs != ["QN"]:
            raise PatchError(f"added register {entry['name']} has outputs {outputs}; a spare flop has QN alone")
        for pin, bit in sorted(entry["pins"].items()):
            if cells[entry["master"]]["pins"].get(pin) == "input" and pin not in clock_pins:
                if pin != "D":
                    raise PatchError(f"added register {entry['name']} has input {pin}; a spare flop takes D alone")
                targets.append({"inst": entry["name"], "pin": pin, "net": bit, "added": True})
        tree = None
        for sibling in entry["clock_siblings"]:
            master, pins = layout.insts.get(sibling, (None, {}))
            for pin in cells.get(master, {"clock_pins": ()})["clock_pins"] if master else ():
                tree = tree or tree_of(pins.get(pin, ""))
        if tree is None:
            raise PatchError(f"added register {entry['name']}: no clock leaf among its siblings")
        added[entry["name"]] = tree

    # Resynthesis of each target from start nets.
    complements = {}
    target_tables = []
    for target in targets:
        support = sorted(tables.support(target["net"]))
        if len(support) > args.max_inputs:
            raise PatchError(f"{target['inst']}:{target['pin']} reads {len(support)} inputs, "
                             f"more than {args.max_inputs}")
        patterns, mask = eco_diff.exhaustive(support)
        value = tables.value(target["net"], patterns, mask, {})
        found = divisor_tables(start, order, functions, set(support), patterns, mask, excluded)
        if target["added"]:
            near = [positions[name] for name, flop in flops.items() if tree_of(flop["leaf"]) == added[target["inst"]]]
        else:
            near = [positions[layout_name(target["inst"])]]
        reference = (sum(point[0] for point in near) / len(near), sum(point[1] for point in near) / len(near))

        def distance(bit):
            driver = start.driver[bit][0]
            where = positions.get(layout_name(driver)) if driver != "port" else None
            return manhattan(where, reference) if where else 1e9

        chosen = {}
        for bit in sorted(found, key=lambda bit: (distance(bit), bit)):
            chosen.setdefault(found[bit], bit)
        divisors = [(table, ("net", bit)) for table, bit in chosen.items()]
        variables = []
        for key in support:
            signal = ("flop", key[1]) if key[0] == "new" else (
                ("net", key[1]) if key[0] == "port" else ("net", start.netlist.insts[key[1]][1][key[2]]))
            if key[0] == "new":
                divisors.append((patterns[key], signal))
            variables.append((patterns[key], signal))
        divisors.sort(key=lambda item: (distance(item[1][1]) if item[1][0] == "net" else 0.0, repr(item[1])))
        by_table = {}
        for table, signal in divisors:
            by_table.setdefault(table, signal)
        for table, signal in divisors:
            if mask ^ table in by_table:
                complements.setdefault(signal, by_table[mask ^ table])
        network = Resynthesis(divisors, variables, mask).run(value, mask ^ value)
        target["network"] = network
        target_tables.append((target, patterns, mask, value, {signal: table for table, signal in divisors + variables}))

    # Cover and place under several prices of the scarce cells, since a
    # cluster holds one AO22, one AOI22 and one OAI22 against two NAND2 and
    # two NOR2. The cover with the shortest wires to its nets is kept.
    def realize(weights):
        mapper = Mapper(complements, weights)
        for target in targets:
            target["cost"], plan = mapper.best(target["network"], False)
            target["signal"] = mapper.build(plan)

        # Every target checked on its own table before anything is placed.
        for target, patterns, mask, value, signals in target_tables:
            memo = {}

            def signal_value(signal):
                if signal[0] == "zero":
                    return 0
                if signal[0] == "cell":
                    if signal not in memo:
                        cell = mapper.cells[signal[1]]
                        memo[signal] = kind_value(cell["kind"], [signal_value(item) for item in cell["inputs"]], mask)
                    return memo[signal]
                if signal not in signals:
                    raise PatchError(f"{target['inst']}: signal {signal} has no table")
                return signals[signal]

            if signal_value(target["signal"]) != value:
                raise PatchError(f"mapping of {target['inst']}:{target['pin']} differs from the patch")

        # Signals as nets of the layout.
        prefix = args.prefix
        net_of = {}
        new_nets = []

        def new_net(signal, name):
            if signal not in net_of:
                net_of[signal] = name
                new_nets.append(name)
            return net_of[signal]

        for register in sorted(added):
            new_net(("flop", register), f"{prefix}_{label_of(register)}_qn")
        for target in targets:
            if target["signal"][0] == "cell":
                new_net(target["signal"], f"{prefix}_{label_of(target['inst'])}_{target['pin'].lower()}")
        for index in range(len(mapper.cells)):
            new_net(("cell", index), f"{prefix}_n{index}")

        def net_name(signal):
            if signal[0] == "net":
                return layout_net(signal[1])
            return net_of[signal]

        # Places: fixed ends are the layout's pins of start nets and the changed
        # register inputs.
        endpoints = {}
        for target in targets:
            if not target["added"]:
                endpoints.setdefault(target["signal"], []).append(positions[layout_name(target["inst"])])
        items = {}
        for index, cell in enumerate(mapper.cells):
            signals = [signal for signal in cell["inputs"] if signal[0] != "zero"] + [("cell", index)]
            items[f"cell {index}"] = {"kind": cell["kind"], "signals": signals}
            for signal in signals:
                if signal[0] == "net":
                    endpoints.setdefault(signal, layout_pins.get(layout_net(signal[1]), []))
        for register, tree in sorted(added.items()):
            root = next(target["signal"] for target in targets if target["added"] and target["inst"] == register)
            extra = {positions[name]: flop["leaf_um"] for name, flop in flops.items()}
            items[f"flop {register}"] = {"kind": "FLOP", "tree": tree, "signals": [root, ("flop", register)],
                                         "extra": extra}
            if root[0] == "net":
                endpoints.setdefault(root, layout_pins.get(layout_net(root[1]), []))
        places = Places(positions, kinds, clusters, flops)
        chosen, cost, placed = places.choose(items, endpoints)

        # Pin moves.
        connect = []
        rows = []
        for index, cell in enumerate(mapper.cells):
            names = chosen[f"cell {index}"]
            cluster = places.slots[names[0]][0]
            inputs = [net_name(signal) if signal[0] != "zero" else None for signal in cell["inputs"]]
            output = net_of[("cell", index)]
            kind = cell["kind"]
            if kind == "MUX":
                andor, select = names
                select_net = f"{output}_select_n"
                new_nets.append(select_net)
                pins = [(andor, "A1", inputs[0]), (andor, "B1", inputs[1]), (andor, "B2", inputs[2]),
                        (andor, "A2", select_net), (andor, "Y", output), (select, "A", inputs[2]), (select, "Y", select_net)]
            else:
                pins = [(names[0], pin, inputs[position]) for pin, position in KINDS[kind].items()] + [(names[0], "Y", output)]
            for inst, pin, net in pins:
                if net is not None:
                    connect.append({"inst": inst, "pin": pin, "net": net})
            joined = sorted({net for _, _, net in pins if net is not None and net != output} | {output})
            function = describe_function(kind, cell["inputs"])
            where, _ = placed[f"cell {index}"]
            distances = {net: 0.0 for net in joined}
            for signal in items[f"cell {index}"]["signals"]:
                others = [point for point in endpoints.get(signal, [])]
                others += [spot for item, (spot, _) in placed.items() if item != f"cell {index}"
                           and signal in items[item]["signals"]]
                if others:
                    distances[net_name(signal)] = min(manhattan(where, point) for point in others)
            for name in names:
                rows.append({"function": function if name == names[0] else "MUX select", "inst": name,
                             "master": masters[places.slots[name][1]], "cluster": cluster,
                             "distance_um": round(sum(distances.values()), 1) if name == names[0] else 0.0,
                             "joins": joined if name == names[0] else [inputs[2], f"{output}_select_n"],
                             "nets_um": {net: round(value, 1) for net, value in distances.items()}})
        for target in targets:
            if not target["added"]:
                connect.append({"inst": layout_name(target["inst"]), "pin": target["pin"], "net": net_name(target["signal"])})
        for register in sorted(added):
            flop = chosen[f"flop {register}"][0]
            root = next(target["signal"] for target in targets if target["added"] and target["inst"] == register)
            connect += [{"inst": flop, "pin": "CLK", "net": flops[flop]["leaf"]},
                        {"inst": flop, "pin": "D", "net": net_name(root)},
                        {"inst": flop, "pin": "QN", "net": net_of[("flop", register)]}]
            where, _ = placed[f"flop {register}"]
            distances = {flops[flop]["leaf"]: flops[flop]["leaf_um"]}
            for signal in (root, ("flop", register)):
                others = list(endpoints.get(signal, []))
                others += [spot for item, (spot, _) in placed.items() if item != f"flop {register}"
                           and signal in items[item]["signals"]]
                distances[net_name(signal)] = min((manhattan(where, point) for point in others), default=0.0)
            rows.append({"function": f"flop {register}", "inst": flop, "master": layout.insts[flop][0],
                         "cluster": None, "leaf": flops[flop]["leaf"],
                         "distance_um": round(sum(distances.values()), 1), "joins": sorted(distances),
                         "nets_um": {net: round(value, 1) for net, value in distances.items()}})

        # Every pin that moves, and the nets on both sides of the move.
        changed = set(new_nets)
        for item in connect:
            if item["inst"] not in layout.insts:
                raise PatchError(f"{item['inst']} is not in the start layout")
            before = layout.insts[item["inst"]][1].get(item["pin"])
            if before == item["net"]:
                raise PatchError(f"{item['inst']}/{item['pin']} is on {item['net']} already")
            if before is not None:
                changed.add(before)
            changed.add(item["net"])
        edits = {"new_nets": new_nets, "connect": connect,
                 "map": [{key: row[key] for key in ("function", "inst", "master", "cluster", "distance_um", "joins")}
                         for row in rows]}
        return edits, rows, sorted(changed), [dict(target) for target in targets], len(mapper.cells)

    best = None
    for scarce, andor in itertools.product(PRICES, PRICES):
        weights = {"AOI22": scarce, "OAI22": scarce, "AO22": andor, "MUX": andor + 1.0}
        result = realize(weights)
        score = (round(sum(row["distance_um"] for row in result[1]), 1), result[4], scarce, andor)
        if best is None or score < best[0]:
            best = (score, result)
    edits, rows, changed, chosen_targets, _ = best[1]
    mapped = apply_edits(args.layout.read_text(), args.layout, layout, edits["connect"], edits["new_nets"])
    return edits, rows, changed, chosen_targets, mapped


def describe_function(kind, inputs):
    if kind in ("AOI22", "OAI22", "AO22"):
        first, second, third, fourth = inputs
        if first == third and second == fourth and kind == "AO22":
            return "AND2 (AO22)"
        if first == second and third == fourth and kind == "AO22":
            return "OR2 (AO22)"
        if third == fourth:
            return kind[:-1] + "1"
    if kind == "MUX":
        return "MUX (AO22, INVx1)"
    return kind


def report_text(rows, changed, targets, edits):
    lines = ["Spare cells of the metal-only patch, written by scripts/spare_map.py.", "",
             f"{'function':<20} {'spare cell':<30} {'master':<22} {'cluster':>7} {'um':>7}"]
    for row in rows:
        cluster = "-" if row["cluster"] is None else str(row["cluster"])
        lines.append(f"{row['function'][:20]:<20} {row['inst']:<30} {row['master']:<22} {cluster:>7} "
                     f"{row['distance_um']:>7.1f}")
    lines += ["", "distance to each net joined (um)"]
    for row in rows:
        lines.append(f"  {row['inst']}: " + ", ".join(f"{net} {value:.1f}" for net, value in sorted(row["nets_um"].items())))
    lines += ["", "targets (point, spare cells in its cover)"]
    lines += [f"  {target['inst']}:{target['pin']}  {target['cost']}" for target in targets]
    lines += ["", f"pins moved    {len(edits['connect'])}", f"new nets      {len(edits['new_nets'])}",
              f"changed nets  {len(changed)}", ""]
    lines += ["changed nets"] + [f"  {net}" for net in changed]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["view", "map"])
    parser.add_argument("--layout", required=True, type=Path, help="netlist of the start layout")
    parser.add_argument("--lib", action="append", required=True, type=Path)
    parser.add_argument("--new", type=Path, help="view: netlist of the changed RTL")
    parser.add_argument("--folder", type=Path, help="view: where the views go")
    parser.add_argument("--patch", type=Path, help="map: the proven patch, JSON")
    parser.add_argument("--view", type=Path, help="map: the folder of the start view")
    parser.add_argument("--def", dest="def_file", type=Path, help="map: DEF of the start layout")
    parser.add_argument("--spares", type=Path, help="map: the spare stage's report")
    parser.add_argument("--settings", type=Path, help="map: Tcl file that sets spare_cluster_gates")
    parser.add_argument("--prefix", default="eco", help="map: first word of every new net")
    parser.add_argument("--avoid-net", action="append", default=[],
                        help="map: start net that the patch must not read, by its layout name")
    parser.add_argument("--max-inputs", type=int, default=26, help="map: inputs of a target at most")
    parser.add_argument("--edits", type=Path, help="map: the pin moves, JSON")
    parser.add_argument("--report", type=Path, help="map: the table of spare cells")
    parser.add_argument("--nets", type=Path, help="map: the changed nets, one a line")
    parser.add_argument("--mapped", type=Path, help="map: the start netlist with the pin moves")
    args = parser.parse_args()

    try:
        cells = eco_diff.read_liberty(args.lib)
        if args.action == "view":
            if args.new is None or args.folder is None:
                raise PatchError("view needs --new and --folder")
            layout = eco_diff.Netlist(args.layout)
            new = eco_diff.Netlist(args.new)
            args.folder.mkdir(parents=True, exist_ok=True)
            dropped, renamed = write_view(layout, new, cells, args.folder / "start.v",
                                          args.folder / "start_components.def", args.folder / "renamed.json")
            write_plain_view(args.new, args.folder / "new.v")
            print(f"spare_map: start view without {dropped} physical cells and unused spares, "
                  f"{renamed} named gates renamed")
            return
        needed = ("patch", "view", "def_file", "spares", "settings", "edits", "report", "nets", "mapped")
        missing = [name for name in needed if getattr(args, name) is None]
        if missing:
            raise PatchError(f"map needs --{', --'.join(name.replace('_file', '') for name in missing)}")
        edits, rows, changed, targets, mapped = build_mapping(args, cells, eco_diff.Functions(cells))
        touched = sorted(set(args.avoid_net) & set(changed))
        if touched:
            raise PatchError(f"the mapping changes nets it must avoid: {' '.join(touched)}")
    except (PatchError, OSError, KeyError) as error:
        sys.exit(f"spare_map: {error!r}" if isinstance(error, KeyError) else f"spare_map: {error}")

    args.mapped.write_text(mapped)
    args.edits.write_text(json.dumps(edits, indent=1) + "\n")
    args.nets.write_text("".join(f"{net}\n" for net in changed))
    text = report_text(rows, changed, targets, edits)
    args.report.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
