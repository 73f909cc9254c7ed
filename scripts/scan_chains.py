#!/usr/bin/env python3
"""Lists the scan chains of a flat netlist with their lengths and inversion parity."""

import argparse
import os
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
DECLARATION = re.compile(r"^(module|endmodule|input|output|inout|wire|supply[01])\b")
ASSIGN = re.compile(r"assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)$")


class NetlistError(Exception):
    pass


def cell_type(name):
    """Kit cell name with its threshold flavour taken off."""
    return FLAVOUR.sub("", name)


def output_pins(model_dir):
    """Output pins of every kit cell, by cell type."""
    outputs = {}
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*.v"))
    if not files:
        raise NetlistError(f"no cell models in {model_dir}")
    for path in files:
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)endmodule", path.read_text(), re.S):
            name, body = match.groups()
            pins = set()
            for declared in re.finditer(r"\boutput\s+([^;]+);", body):
                pins.update(part.strip() for part in declared.group(1).split(","))
            outputs[cell_type(name)] = pins
    return outputs


def read_netlist(path):
    """Instances as name to (cell, {pin: net}), and nets joined by assign."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        if statement.startswith("assign"):
            joined = ASSIGN.match(statement)
            if joined is None:
                raise NetlistError(f"cannot read {statement[:60]!r}")
            aliases[joined.group(1)] = joined.group(2)
            continue
        head = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if head is None:
            raise NetlistError(f"cannot read the statement starting {statement[:60]!r}")
        cell, name = head.groups()
        pins = {pin: net for pin, net in PIN.findall(statement[head.end():]) if net}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise NetlistError(f"{path} holds no instances")
    return instances, aliases


def drivers(instances, aliases, outputs):
    """Driving (instance, pin) of every net that a known cell or an assign drives."""
    driven = {net: (None, source) for net, source in aliases.items()}
    for name, (cell, pins) in instances.items():
        for pin in outputs.get(cell_type(cell), ()):
            net = pins.get(pin)
            if net is None:
                continue
            if net in driven:
                raise NetlistError(f"net {net} has two drivers, {driven[net][0]} and {name}")
            driven[net] = (name, pin)
    return driven


def trace(index, instances, driven):
    """Walks chain INDEX back from scan_out[INDEX] to scan_in[INDEX]."""
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    lockups = []
    seen = set()
    while True:
        if net == f"scan_in[{index}]":
            break
        if re.fullmatch(r"scan_in\[\d+\]", net):
            raise NetlistError(f"chain {index} starts at {net}")
        if net in seen:
            raise NetlistError(f"chain {index} loops at net {net}")
        seen.add(net)
        if net not in driven:
            raise NetlistError(f"chain {index}: net {net} has no driver")
        name, pin = driven[net]
        if name is None:
            net = pin
            continue
        cell, pins = instances[name]
        kind = cell_type(cell)
        if kind.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = pins.get("SI")
        elif kind.startswith("DLL") and pin == "Q":
            lockups.append(name)
            net = pins.get("D")
        elif kind.startswith(("BUF", "HB")):
            net = pins.get("A")
        elif kind.startswith(("INV", "CKINVDC")):
            inverters += 1
            net = pins.get("A")
        else:
            raise NetlistError(f"chain {index} passes through {name} ({cell})")
        if net is None:
            raise NetlistError(f"chain {index}: {name} ({cell}) has an open input")
    flops.reverse()
    lockups.reverse()
    return flops, (len(flops) + inverters) % 2, lockups


def spare_flops(instances, driven):
    """Scan flops whose scan input a tie cell drives directly. They are spares and in no chain."""
    spares = set()
    for name, (cell, pins) in instances.items():
        if not cell_type(cell).startswith("SDFH"):
            continue
        source = driven.get(pins.get("SI"))
        if source and source[0] is not None and cell_type(instances[source[0]][0]).startswith("TIE"):
            spares.add(name)
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", help="memory file of length and parity per chain, for the testbench")
    arguments = parser.parse_args()

    try:
        instances, aliases = read_netlist(arguments.netlist)
        driven = drivers(instances, aliases, output_pins(arguments.cells))
        chains = [trace(index, instances, driven) for index in range(arguments.chains)]
        spares = spare_flops(instances, driven)
    except (OSError, NetlistError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    scan_flops = [name for name, (cell, _) in instances.items() if cell_type(cell).startswith("SDFH")]
    chained = [name for flops, _, _ in chains for name in flops]
    print("chain  length  parity  lockups  first")
    for index, (flops, parity, lockups) in enumerate(chains):
        print(f"{index:5d}  {len(flops):6d}  {parity:6d}  {len(lockups):7d}  {flops[0] if flops else '-'}")
    print(f"{len(chained)} of {len(scan_flops)} scan flops in {len(chains)} chains, "
          f"{len(spares)} spares with a tied scan input")
    if len(set(chained)) != len(chained):
        print("scan chains: a flop sits in two chains", file=sys.stderr)
        return 1
    lost = sorted(set(scan_flops) - set(chained) - spares)
    if lost:
        print(f"scan chains: {len(lost)} scan flops are in no chain and not spares, first {lost[0]}",
              file=sys.stderr)
        return 1

    if arguments.out:
        lines = [f"{len(flops):05x} {parity:x}" for flops, parity, _ in chains]
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
