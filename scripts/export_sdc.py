#!/usr/bin/env python3
"""Writes a mode's SDC with the port budgets' reference pins resolved, for a timer without sign-off's sdc.tcl."""

import argparse
import re
import sys
from pathlib import Path

SOURCE_LINE = re.compile(r"^source\s+\S*/sdc\.tcl$")
BUDGET = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
QUERY = re.compile(r"^set\s+\w+\s+\[(get_\w+|all_\w+)(\s[^\[\]]*)?\]$")
EXPAND = re.compile(r"\{\*\}\$(\w+)")
REFERENCE = re.compile(r"^reference pin: (\S+) (\S+)$")
COMMANDS = {
    "create_clock", "create_generated_clock", "set_case_analysis", "set_clock_uncertainty",
    "set_timing_derate", "set_driving_cell", "set_load", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups",
    "set_input_transition", "set_max_transition", "set_propagated_clock",
}
ARRIVAL_CALLS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "{*}")


class ExportError(Exception):
    pass


def read_reference_pins(path):
    pins = {}
    for line in Path(path).read_text().splitlines():
        match = REFERENCE.match(line)
        if match:
            pins[match.group(1)] = match.group(2)
    if not pins:
        raise ExportError(f"{path} names no reference pin")
    return pins


def statements(text):
    """Lines joined where a line ends in a backslash, each with its line number."""
    pending = []
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        pending.append(line)
        if not line.endswith("\\"):
            yield start, "\n".join(pending)
            pending = []
    if pending:
        raise ExportError(f"line {start}: continued past the end of the file")


def export(text, pins):
    budgets = {}
    lines = []
    for number, statement in statements(text):
        plain = " ".join(statement.replace("\\\n", " ").split())
        if not plain or plain.startswith("#"):
            lines.append(statement)
            continue
        if SOURCE_LINE.match(plain):
            continue

        budget = BUDGET.match(plain)
        if budget:
            variable, clock = budget.groups()
            if clock not in pins:
                raise ExportError(f"line {number}: no reference pin for at_mean_arrival {clock}")
            budgets[variable] = f"-clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]"
            continue

        command = plain.split()[0]
        if command not in COMMANDS and not QUERY.match(plain):
            raise ExportError(f"line {number}: unknown form {plain[:70]!r}")

        def resolve(match):
            if match.group(1) not in budgets:
                raise ExportError(f"line {number}: ${match.group(1)} is no resolved port budget")
            return budgets[match.group(1)]

        statement = EXPAND.sub(resolve, statement)
        for call in ARRIVAL_CALLS:
            if call in statement:
                raise ExportError(f"line {number}: unresolved {call} in {plain[:70]!r}")
        lines.append(statement)
    if not budgets:
        raise ExportError("no at_mean_arrival budget found")
    return re.sub(r"\n{3,}", "\n\n", "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--reference-pins", required=True, help="router log with 'reference pin: CLOCK PIN' lines")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = export(Path(arguments.sdc).read_text(), read_reference_pins(arguments.reference_pins))
    except (OSError, ExportError) as error:
        print(f"export sdc: {arguments.sdc}: {error}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text(text)
    print(f"export sdc: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
