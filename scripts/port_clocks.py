import argparse
import fnmatch
import os
import pathlib
import subprocess
import sys
import tomllib

# Port groups of each mode and the clock they are timed against. In shift
# every port with a delay on core_clk counts.
GROUPS = [
    ("func", "core_clk", ["chk_*"]),
    ("func", "half_clk", ["axi_*"]),
    ("func", "quarter_clk", ["dsc_*", "xlt_*", "cpl_*"]),
    ("func", "mgmt_clk", ["reg_*"]),
    ("shift", "core_clk", None),
]
CORNERS = ["SS", "TT", "FF"]
OPTIONAL_CORNERS = {"TT"}


class Failure(Exception):
    pass


def read_timing(path):
    """Reference pins, register clock arrivals (ps) and port delay clocks of one sign-off timing table."""
    if not path.is_file():
        raise Failure(f"no timing table {path}")
    references = {}
    sinks = {}
    delays = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("reference", "sink"):
                if len(fields) != 4:
                    raise Failure(f"{path}:{number}: {kind} line has {len(fields)} fields, not 4")
                try:
                    arrival = float(fields[3]) * 1000.0
                except ValueError:
                    raise Failure(f"{path}:{number}: {kind} arrival '{fields[3]}' is no number")
                if kind == "reference":
                    references[fields[1]] = (fields[2], arrival)
                else:
                    sinks.setdefault(fields[1], {})[fields[2]] = arrival
            elif kind == "sdc" and len(fields) > 2 and fields[1] in ("set_input_delay", "set_output_delay"):
                if "-clock" not in fields or not fields[-1].startswith("ports:"):
                    raise Failure(f"{path}:{number}: port delay without a clock or a port")
                clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                delays.setdefault(fields[-1].removeprefix("ports:"), set()).add(clock)
    if not sinks:
        raise Failure(f"{path}: no register clock arrival")
    return references, sinks, delays


def read_registers(path):
    """The register clock pins and other ends of each port's paths, by mode."""
    ports = {}
    others = {}
    done = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        kind = fields[0]
        if kind == "mode" and len(fields) == 2:
            ports[fields[1]] = {}
            others[fields[1]] = {}
        elif kind == "port" and len(fields) == 4 and fields[1] in ports:
            ports[fields[1]][fields[2]] = set()
            others[fields[1]][fields[2]] = []
        elif kind == "register" and len(fields) == 5 and fields[2] in ports.get(fields[1], {}):
            ports[fields[1]][fields[2]].add(fields[3])
        elif kind == "other" and len(fields) == 5 and fields[2] in ports.get(fields[1], {}):
            others[fields[1]][fields[2]].append(fields[4])
        elif kind == "done" and len(fields) == 1:
            done = True
        else:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
    if not done:
        raise Failure(f"{path}: the port register list is incomplete")
    for mode in sorted({mode for mode, _, _ in GROUPS}):
        if not ports.get(mode):
            raise Failure(f"{path}: no port listed in mode {mode}")
    return ports, others


def offset_registers(config):
    """Instances that the sign-off configuration clocks away from the mean on purpose."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    names = set()
    for entry in data.get("timing", {}).get("offset", []):
        names.update(entry.get("name", []))
    return names


def group_ports(mode, clock, patterns, listed, delays, table):
    """Ports of a group, each checked to be timed against the group's clock."""
    if patterns is None:
        chosen = sorted(port for port in listed if clock in delays.get(port, set()))
    else:
        chosen = sorted(port for port in listed if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns))
        untimed = [port for port in chosen if clock not in delays.get(port, set())]
        if untimed:
            raise Failure(f"{mode} {clock}: {len(untimed)} ports have no delay on {clock} in {table}, "
                          f"first {untimed[0]}")
    if not chosen:
        raise Failure(f"{mode} {clock}: no port timed against {clock}")
    return chosen


def measure(mode, clock, ports, listed, others, offsets, tables):
    """Arrivals at the port registers of one clock, against sign-off's reference, at each corner."""
    corners = [corner for corner in CORNERS if corner in tables]
    first = tables[corners[0]][1].get(clock, {})
    registers = set()
    other_clocks = set()
    off_mean = set()
    other_ends = 0
    for port in ports:
        for pin in listed[port]:
            if pin not in first:
                other_clocks.add(pin)
            elif pin.rsplit("/", 1)[0] in offsets:
                off_mean.add(pin)
            else:
                registers.add(pin)
        other_ends += len(others[port])
    skipped = [
        (len(other_clocks), "registers on other clocks"),
        (len(off_mean), "registers clocked off the mean"),
        (other_ends, "ends at no register (clock gates, ports, ties)"),
    ]
    if not registers:
        raise Failure(f"{mode} {clock}: no port register among the ends of {len(ports)} ports")

    rows = []
    farthest = (0.0, None, None, None)
    for corner in corners:
        references, sinks, _, _ = tables[corner]
        arrivals = sinks.get(clock, {})
        missing = sorted(registers - arrivals.keys())
        if missing:
            raise Failure(f"{mode} {clock} {corner}: {len(missing)} port registers have no arrival, first {missing[0]}")
        reference_pin, reference = references[clock]
        mean = sum(arrivals[pin] for pin in registers) / len(registers)
        rows.append((corner, reference, mean, mean - reference, reference_pin))
        for pin in registers:
            offset = arrivals[pin] - reference
            if abs(offset) > abs(farthest[0]):
                farthest = (offset, corner, pin, reference_pin)
    return registers, rows, farthest, skipped


def report(signoff, database, results):
    lines = [
        "Mean clock arrival at the port registers against the sign-off reference, ps",
        f"sign-off  {signoff}",
        f"layout    {database}",
        "",
        f"{'Mode':<6} {'Clock':<12} {'Ports':>5} {'Registers':>9}  {'Corner':<6} {'Reference':>9} "
        f"{'Port mean':>9} {'Difference':>10}",
    ]
    for mode, clock, ports, registers, rows, _, _ in results:
        for index, (corner, reference, mean, difference, _) in enumerate(rows):
            head = (f"{mode:<6} {clock:<12} {len(ports):>5} {len(registers):>9}" if index == 0
                    else " " * 35)
            lines.append(f"{head}  {corner:<6} {reference:>9.2f} {mean:>9.2f} {difference:>+10.2f}")
    lines += [
        "",
        "The difference is the port registers' mean less the reference. The farthest port register is",
        "the one furthest from the reference at any corner.",
        "",
        f"{'Mode':<6} {'Clock':<12} {'Farthest':>8}  {'Corner':<6} {'Side':<7} Port register",
    ]
    for mode, clock, _, _, _, farthest, _ in results:
        offset, corner, pin, _ = farthest
        side = "late" if offset >= 0 else "early"
        lines.append(f"{mode:<6} {clock:<12} {abs(offset):>8.2f}  {corner:<6} {side:<7} {pin}")
    lines += ["", "Reference pins"]
    for mode, clock, _, _, rows, _, _ in results:
        for corner, _, _, _, pin in rows:
            lines.append(f"  {mode:<6} {clock:<12} {corner:<3} {pin}")
    lines += ["", "Path ends left out"]
    for mode, clock, _, _, _, _, skipped in results:
        counts = ", ".join(f"{count} {name}" for count, name in skipped)
        lines.append(f"  {mode:<6} {clock:<12} {counts}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Mean clock arrival at the port registers of a layout, "
                                                 "against the reference of its sign-off timing.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--config", required=True, help="sign-off configuration, for its offset registers")
    parser.add_argument("--db", help="layout database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--script", default="flow/port_registers.tcl")
    parser.add_argument("--registers", help="read this port register list instead of running the router")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the router's command line, after --")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    signoff = pathlib.Path(args.signoff)
    try:
        # TIMING TABLES
        tables = {}
        for mode in dict.fromkeys(mode for mode, _, _ in GROUPS):
            tables[mode] = {}
            for corner in CORNERS:
                path = signoff / "timing" / mode / corner / "sta.tsv"
                if corner in OPTIONAL_CORNERS and not path.exists():
                    continue
                tables[mode][corner] = (*read_timing(path), path)
        for mode, clock, _ in GROUPS:
            for references, _, _, path in tables[mode].values():
                if clock not in references:
                    raise Failure(f"no reference line for {clock} in {path}")
        offsets = offset_registers(args.config)

        # PORT REGISTERS
        if args.registers:
            registers_path = pathlib.Path(args.registers)
        else:
            command = [word for word in args.command if word != "--"]
            if not command or not args.db:
                raise Failure("no database or no command to run the router")
            registers_path = out.with_name(out.stem + "_registers.txt")
            registers_path.unlink(missing_ok=True)
            log_path = out.with_suffix(".log")
            environment = dict(os.environ, PORT_REGISTERS_DB=args.db, PORT_REGISTERS_OUT=str(registers_path))
            with open(log_path, "w") as log:
                status = subprocess.run(command + [args.script], env=environment, stdout=log,
                                        stderr=subprocess.STDOUT).returncode
            if status != 0:
                raise Failure(f"the router session failed (exit {status}), see {log_path}")
        listed, others = read_registers(registers_path)

        # ARRIVALS
        results = []
        for mode, clock, patterns in GROUPS:
            mode_tables = tables[mode]
            first_table = next(iter(mode_tables.values()))
            ports = group_ports(mode, clock, patterns, listed[mode], first_table[2], first_table[3])
            registers, rows, farthest, skipped = measure(mode, clock, ports, listed[mode], others[mode],
                                                         offsets, mode_tables)
            results.append((mode, clock, ports, registers, rows, farthest, skipped))
    except (Failure, OSError, tomllib.TOMLDecodeError) as error:
        print(f"port clocks: {error}")
        return 1

    text = report(signoff, args.db or registers_path, results)
    out.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
