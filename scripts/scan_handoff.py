#!/usr/bin/env python3
"""Describes the scan chains of the routed netlist for chip integration."""

import argparse
import os
import sys
from collections import Counter
from pathlib import Path

import scan_chains

# In shift mode test_mode selects core_clk at each of these muxes, so every
# tree carries the scan clock.
TREE_ROOTS = {
    "u_clocking.u_half_mux.u_cell": "half",
    "u_clocking.u_quarter_mux.u_cell": "quarter",
    "u_clocking.u_mgmt_mux.u_cell": "mgmt",
}
CLOCK_INPUTS = {"BUF": "A", "HB": "A", "INV": "A", "CKINV": "A", "ICG": "CLK"}
SHIFT_PERIOD = 10.0    # ns, core_clk at 100 MHz


def tree(instances, driven, net):
    """Name of the clock tree that drives NET: core, half, quarter or mgmt."""
    seen = set()
    while net != "core_clk":
        if net in seen or net not in driven:
            raise scan_chains.NetlistError(f"no tree root behind clock net {net}")
        seen.add(net)
        name, pin = driven[net]
        if name is None:
            net = pin
            continue
        if name in TREE_ROOTS:
            return TREE_ROOTS[name]
        kind = scan_chains.cell_type(instances[name][0])
        inputs = [pin for prefix, pin in CLOCK_INPUTS.items() if kind.startswith(prefix)]
        if not inputs:
            raise scan_chains.NetlistError(f"clock net {net} is driven by {name} ({kind})")
        net = instances[name][1].get(inputs[0])
    return "core"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        instances, aliases = scan_chains.read_netlist(arguments.netlist)
        driven = scan_chains.drivers(instances, aliases, scan_chains.output_pins(arguments.cells))
        rows = []
        for index in range(arguments.chains):
            flops, parity, lockups = scan_chains.trace(index, instances, driven)
            if not flops:
                raise scan_chains.NetlistError(f"chain {index} holds no flop")
            trees = Counter(tree(instances, driven, instances[flop][1].get("CLK")) for flop in flops)
            order = [name for name in ("core", "half", "quarter", "mgmt") if name in trees]
            rows.append((index, len(flops), parity, "+".join(order), lockups, trees))
        spares = scan_chains.spare_flops(instances, driven)
    except (OSError, scan_chains.NetlistError) as error:
        print(f"scan handoff: {error}", file=sys.stderr)
        return 1

    lines = [
        "SCAN CHAINS OF SCAD_WBE",
        "",
        "Shift mode: test_mode = 1, scan_en = 1, core_clk at 100 MHz "
        f"({SHIFT_PERIOD:g} ns).",
        "Every scan flop (SDFH) shifts on the rising edge of core_clk, which reaches",
        "the divided and management trees through their test muxes.",
        "Inverting: 1 where the chain inverts the data between scan_in and scan_out.",
        "",
        f"{'chain':<6} {'scan_in':<12} {'scan_out':<13} {'length':>6} {'clock':<9} {'tree':<17} "
        f"{'edge':<7} {'inverting':>9}  lockup latches",
    ]
    for index, length, parity, names, lockups, _ in rows:
        lines.append(f"{index:<6} {f'scan_in[{index}]':<12} {f'scan_out[{index}]':<13} {length:>6} "
                     f"{'core_clk':<9} {names:<17} {'rising':<7} {parity:>9}  {' '.join(lockups) or '-'}")
    lines.append("")
    for index, _, _, names, lockups, trees in rows:
        if len(trees) > 1:
            counts = ", ".join(f"{trees[name]} on {name}" for name in names.split("+"))
            lines.append(f"Chain {index} has flops on several trees ({counts}).")
    lines.append(f"{sum(row[1] for row in rows)} scan flops in {len(rows)} chains.")
    lines.append(f"{len(spares)} spare scan flops, whose scan input is tied low, are in no chain.")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
