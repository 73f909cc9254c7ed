#!/usr/bin/env python3
"""Spare cells of a layout that a metal change has used, and those that remain, by cell type."""

import argparse
import collections
import pathlib
import re
import shlex
import sys

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
CLUSTER_GATES = re.compile(r"^\s*set\s+spare_cluster_gates\s*\{([^}]*)\}", re.M)


class ReportError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


# NETLIST
def bits(expression):
    """Nets of a pin's connection, one per bit of a concatenation or part select."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = [part for part in expression[1:-1].split(",") if part.strip()]
    else:
        parts = [expression] if expression else []
    nets = []
    for part in parts:
        part = plain(part)
        select = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", part)
        if select:
            name, high, low = select.group(1), int(select.group(2)), int(select.group(3))
            step = 1 if high >= low else -1
            nets += [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
        else:
            nets.append(part)
    return nets


def read_netlist(path):
    """Instances as name -> (master, {pin: [nets]}), the port names, and the nets named in assigns."""
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise ReportError(f"{path} holds {len(modules)} modules, not one")
    port_list, body = modules[0]
    ports = {plain(port) for port in port_list.split(",") if port.strip()}
    instances = {}
    assigned = set()
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in DECLARATIONS:
            continue
        if keyword == "assign":
            assigned.update(plain(word) for word in re.findall(IDENTIFIER, statement[len("assign"):]))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ReportError(f"unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            pins[pin] = bits(net)
        instances[plain(name)] = (master, pins)
    if not instances:
        raise ReportError(f"no instance read from {path}")
    return instances, ports, assigned


def pin_directions(lef_paths):
    directions = collections.defaultdict(dict)
    for path in lef_paths:
        master = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif len(fields) >= 2 and fields[0] == "PIN" and master:
                pin = fields[1]
            elif len(fields) >= 2 and fields[0] == "DIRECTION" and master and pin:
                directions[master][pin] = fields[1]
    if not directions:
        raise ReportError("no pin directions read from the LEF files")
    return directions


# SPARE LIST
def read_spare_list(path):
    """Cluster indices, and spare flops as name -> clock, from the spare stage's report."""
    clusters = []
    flops = {}
    flop_counts = {}
    section = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("spare gate clusters"):
            section = "clusters"
        elif line.startswith("spare flops by clock"):
            section = "counts"
        elif line.startswith("spare flops"):
            section = "flops"
        elif section == "clusters" and re.fullmatch(r"\s+\d+\s+[\d.]+\s+[\d.]+", line):
            clusters.append(int(line.split()[0]))
        elif section == "counts" and re.fullmatch(r"\s+\S+\s+\d+\s+\d+", line):
            clock, _, count = line.split()
            flop_counts[clock] = int(count)
        elif section == "flops" and re.fullmatch(r"\s+spare_\S+\s+\S+\s+\S+\s+[\d.]+", line):
            name, clock = line.split()[:2]
            if name in flops:
                raise ReportError(f"{path}:{number}: {name} listed twice")
            flops[name] = clock
        else:
            raise ReportError(f"{path}:{number}: cannot parse: {line.strip()}")
    if len(set(clusters)) != len(clusters):
        raise ReportError(f"{path}: a cluster is listed twice")
    if not clusters:
        raise ReportError(f"{path}: no spare gate cluster listed")
    if not flop_counts:
        raise ReportError(f"{path}: no clock listed for spare flops")
    empty = sorted(clock for clock, count in flop_counts.items() if count == 0)
    if empty:
        raise ReportError(f"{path}: no spare flop on {', '.join(empty)}")
    by_clock = collections.Counter(flops.values())
    if by_clock != collections.Counter(flop_counts):
        raise ReportError(f"{path}: flops by clock {dict(sorted(flop_counts.items()))} "
                          f"differ from the flops named {dict(sorted(by_clock.items()))}")
    return clusters, flops


def read_cluster_gates(path):
    """The gates of one cluster as (kind, cell) pairs, from the stage's settings."""
    found = CLUSTER_GATES.findall(pathlib.Path(path).read_text())
    if len(found) != 1:
        raise ReportError(f"{path} sets spare_cluster_gates {len(found)} times, not once")
    words = found[0].split()
    if not words or len(words) % 2:
        raise ReportError(f"{path}: spare_cluster_gates is not a list of kind and cell pairs")
    return list(zip(words[0::2], words[1::2]))


# SPARE USE
def cell_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def judge(instances, ports, assigned, directions, expected):
    """Each spare's type and the reason it is used, or None while it remains."""
    loads = collections.defaultdict(list)
    for name, (_, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((name, pin))

    def on_tie(net):
        return any(cell_type(instances[name][0]).startswith("TIE") for name, _ in loads[net])

    missing = [name for name in expected if name not in instances]
    if missing:
        shown = ", ".join(missing[:5]) + (f" and {len(missing) - 5} more" if len(missing) > 5 else "")
        raise ReportError(f"listed spare cells missing from the netlist: {shown}")
    unlisted = sorted(name for name in instances
                      if re.match(r"spare_", name) and name not in expected)
    if unlisted:
        raise ReportError(f"spare cells in the netlist that the list does not hold: {', '.join(unlisted[:5])}")

    used = {}
    types = {}
    for name, cell in expected.items():
        master, pins = instances[name]
        if cell_type(master) != cell:
            raise ReportError(f"{name} is {master}, the list expects {cell}")
        types[name] = cell_type(master)
        if types[name].startswith("TIE"):
            continue
        if master not in directions:
            raise ReportError(f"no pin directions for {master}")
        reason = None
        for pin, direction in sorted(directions[master].items()):
            nets = pins.get(pin, [])
            if direction == "INPUT" and (len(nets) != 1 or not on_tie(nets[0])):
                reason = f"input {pin} on {' '.join(nets) or 'no net'}"
            elif direction == "OUTPUT":
                for net in nets:
                    others = [item for item in loads[net] if item != (name, pin)]
                    if others or re.sub(r"\[\d+\]$", "", net) in ports or net in assigned:
                        reason = f"output {pin} drives {net}"
            if reason:
                break
        used[name] = reason

    # A tie cell remains while every other cell on its net is a spare that remains.
    for name in expected:
        if not types[name].startswith("TIE"):
            continue
        reason = None
        for pin, nets in instances[name][1].items():
            foreign = [load for net in nets for load, _ in loads[net]
                       if load != name and (load not in used or used[load])]
            if foreign:
                reason = f"output {pin} drives {foreign[0]}"
        used[name] = reason
    return types, used


# REPORT
def report(types, used, netlist, spare_list):
    rows = collections.defaultdict(lambda: [0, 0])
    for name, cell in types.items():
        rows[cell][0 if used[name] is None else 1] += 1

    def row(label, remaining, taken):
        return f"{label:<16} {remaining + taken:>7} {taken:>7} {remaining:>10}"

    lines = [f"Spare cells of {netlist} against {spare_list},",
             "written by scripts/spare_report.py.",
             "",
             f"{'cell':<16} {'listed':>7} {'used':>7} {'remaining':>10}"]
    cells = sorted((cell for cell in rows if not cell.startswith("TIE")), key=lambda cell: (cell.startswith("SDF"), cell))
    ties = sorted(cell for cell in rows if cell.startswith("TIE"))
    lines += [row(cell, *rows[cell]) for cell in cells]
    lines.append(row("gates and flops", sum(rows[cell][0] for cell in cells), sum(rows[cell][1] for cell in cells)))
    lines += [row(cell, *rows[cell]) for cell in ties]
    total_used = sum(1 for reason in used.values() if reason)
    lines.append(row("all", len(types) - total_used, total_used))

    # Gates left in each cluster and flops left on each clock.
    clusters = collections.defaultdict(lambda: [0, 0])
    clocks = collections.defaultdict(lambda: [0, 0])
    for name, cell in types.items():
        if cell.startswith("TIE"):
            continue
        match = re.fullmatch(r"spare_cluster_(\d+)_\w+", name)
        flop = re.fullmatch(r"spare_(\w+_clk)_\d+", name)
        if match:
            clusters[int(match.group(1))][0 if used[name] is None else 1] += 1
        elif flop:
            clocks[flop.group(1)][0 if used[name] is None else 1] += 1
    lines += ["", f"{'cluster':<16} {'listed':>7} {'used':>7} {'remaining':>10}"]
    lines += [row(f"cluster {number}", *clusters[number]) for number in sorted(clusters)]
    lines += ["", f"{'flop clock':<16} {'listed':>7} {'used':>7} {'remaining':>10}"]
    lines += [row(clock, *clocks[clock]) for clock in sorted(clocks)]

    # A tie cell counts as used once it feeds a cell that is no spare, as in
    # the layout's own cell classes.
    lines += ["", "used spares (cell, type, first connection that uses it)"]
    taken = sorted(name for name, reason in used.items() if reason)
    lines += [f"  {name:<32} {types[name]:<12} {used[name]}" for name in taken] or ["  none"]
    return "\n".join(lines) + "\n", total_used


# SUMMARY
SUMMARY_HEADER = ["group", "name", "count"]
SUMMARY_GROUPS = ("total", "cell", "clock")
SUMMARY_FIRST = "# Generated by scripts/spare_report.py"


def summarize(types, flops):
    """Listed spares as (group, name) -> count: clusters, cluster gates and flops, each cell type, each clock."""
    cells = collections.Counter(types.values())
    clusters = sum(1 for name in types if re.fullmatch(r"spare_cluster_\d+_tie", name))
    gates = sum(1 for name, cell in types.items()
                if name.startswith("spare_cluster_") and not cell.startswith("TIE"))
    counts = {("total", "clusters"): clusters,
              ("total", "gates"): gates,
              ("total", "flops"): len(flops)}
    order = sorted(cells, key=lambda cell: (cell.startswith("TIE"), cell.startswith("SDF"), cell))
    counts.update((("cell", cell), cells[cell]) for cell in order)
    by_clock = collections.Counter(flops.values())
    counts.update((("clock", clock), by_clock[clock]) for clock in sorted(by_clock))
    return counts


def write_summary(path, counts, spare_list, netlist):
    command = shlex.join(["python3"] + sys.argv)
    lines = [f"{SUMMARY_FIRST} from the spare list {spare_list} "
             f"and the netlist {netlist}. Do not edit. Command: {command}",
             "\t".join(SUMMARY_HEADER)]
    lines += [f"{group}\t{name}\t{count}" for (group, name), count in counts.items()]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def read_summary(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except UnicodeDecodeError:
        raise ReportError(f"{path} is not a text file")
    if not lines:
        raise ReportError(f"{path} is empty")
    if not lines[0].startswith(SUMMARY_FIRST):
        raise ReportError(f"{path} is no spare summary: its first line is not '{SUMMARY_FIRST} ...'")
    counts = {}
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != SUMMARY_HEADER:
                raise ReportError(f"{path}:{number}: expected the header {' '.join(SUMMARY_HEADER)}")
            header = fields
            continue
        if len(fields) != 3 or fields[0] not in SUMMARY_GROUPS or not fields[1] or not fields[2].isdigit():
            raise ReportError(f"{path}:{number}: cannot parse: {line.strip()}")
        key = (fields[0], fields[1])
        if key in counts:
            raise ReportError(f"{path}:{number}: {fields[0]} {fields[1]} listed twice")
        counts[key] = int(fields[2])
    for group in SUMMARY_GROUPS:
        if not any(key[0] == group for key in counts):
            raise ReportError(f"{path}: no {group} row in the reference summary")
    return counts


def compare(counts, reference, reference_path):
    """The comparison section, and the rows on which the layout falls short of the reference."""
    lines = ["", f"spares against {reference_path} (reference count, this layout's)",
             f"{'group':<6} {'name':<16} {'reference':>9} {'layout':>7}"]
    short = []
    keys = list(reference) + [key for key in counts if key not in reference]
    for group in SUMMARY_GROUPS:
        for key in (key for key in keys if key[0] == group):
            expected = reference.get(key)
            found = counts.get(key)
            note = ""
            if expected is None:
                note = "not in the reference"
            elif found is None:
                note = "missing"
                short.append(f"{group} {key[1]} missing")
            elif found < expected:
                note = "fewer"
                short.append(f"{group} {key[1]} {found} of {expected}")
            shown_expected = "-" if expected is None else expected
            shown_found = "-" if found is None else found
            lines.append(f"{group:<6} {key[1]:<16} {shown_expected:>9} {shown_found:>7}   {note}".rstrip())
    return "\n".join(lines) + "\n", short


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the layout's final netlist")
    parser.add_argument("--list", required=True, help="the spare stage's report")
    parser.add_argument("--settings", required=True, help="Tcl file that sets spare_cluster_gates")
    parser.add_argument("--lef", required=True, nargs="+", help="cell LEF files, for pin directions")
    parser.add_argument("--out", type=pathlib.Path, help="the report; required unless --summary is given")
    parser.add_argument("--summary", type=pathlib.Path, help="TSV of the listed spares by cell type and by clock")
    parser.add_argument("--compare", help="summary of a reference layout that this one must not fall short of")
    args = parser.parse_args()
    if args.out is None and args.summary is None:
        parser.error("the following arguments are required: --out")

    try:
        reference = read_summary(args.compare) if args.compare is not None else None
        clusters, flops = read_spare_list(args.list)
        gates = read_cluster_gates(args.settings)
        expected = {}
        for index in sorted(clusters):
            expected[f"spare_cluster_{index}_tie"] = "TIELOx1"
            for kind, cell in gates:
                expected[f"spare_cluster_{index}_{kind}"] = cell
        for name in flops:
            expected[name] = "SDFHx1"
            expected[f"{name}_tie"] = "TIELOx1"
        instances, ports, assigned = read_netlist(args.netlist)
        types, used = judge(instances, ports, assigned, pin_directions(args.lef), expected)
    except (OSError, ReportError) as error:
        print(f"spare report: FAIL, {error}")
        return 1
    text, total_used = report(types, used, args.netlist, args.list)
    counts = summarize(types, flops)
    short = []
    if reference is not None:
        section, short = compare(counts, reference, args.compare)
        text += section
    if args.summary is not None:
        try:
            write_summary(args.summary, counts, args.list, args.netlist)
        except OSError as error:
            print(f"spare report: FAIL, {error}")
            return 1
    if args.out is not None:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    print(text, end="")
    print(f"spare report: {len(types)} spares listed, {total_used} used, {len(types) - total_used} remaining")
    if short:
        print(f"spare report: FAIL, fewer spares than {args.compare}: {', '.join(short)}")
        return 1
    if reference is not None:
        print(f"spare report: no cell type or clock with fewer spares than {args.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
