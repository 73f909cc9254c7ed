import argparse
import os
import pathlib
import re
import subprocess
import sys

LINE = re.compile(r"^clock report: (\S+)\s+(\S+)\s+(.+?)\s+(-|-?[0-9.]+)\s+(-|[0-9.]+)\s+(PASS|FAIL|info)")


def run_session(command, script, database, mode, sdc, corner, log_path):
    environment = dict(os.environ)
    environment.update({
        "CLOCK_REPORT_DB": database,
        "CLOCK_REPORT_SDC": sdc,
        "CLOCK_REPORT_MODE": mode,
        "CLOCK_REPORT_CORNER": corner,
        "CLOCK_REPORT_SPEF": str(log_path.with_suffix(".spef")),
    })
    with open(log_path, "w") as log:
        status = subprocess.run(command + [script], env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    rows = []
    for line in pathlib.Path(log_path).read_text().splitlines():
        match = LINE.match(line)
        if match:
            rows.append(match.groups())
    return status, rows


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures of one layout, each mode at each corner.")
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, once for each mode")
    parser.add_argument("--corner", action="append", default=[], help="SS or FF; default both")
    parser.add_argument("--script", default="scripts/clock_report.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the router's command line, after --")
    args = parser.parse_args()

    command = [word for word in args.command if word != "--"]
    if not command:
        print("clock report: no command to run the router")
        return 1
    corners = args.corner or ["SS", "FF"]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    failed = []
    table = []
    modes = [entry.partition("=")[0] for entry in args.sdc]
    width = max(6, *(len(mode) for mode in modes))
    for entry in args.sdc:
        mode, _, sdc = entry.partition("=")
        for corner in corners:
            log_path = out.with_name(f"{out.stem}_{mode}_{corner}.log")
            status, rows = run_session(command, args.script, args.db, mode, sdc, corner, log_path)
            judged = [row for row in rows if row[5] != "info"]
            if status != 0 or not judged or any(row[5] == "FAIL" for row in judged):
                failed.append(f"{mode} {corner} (exit {status}, {len(judged)} judged items, see {log_path})")
            table.extend(rows)

    with open(out, "w") as report:
        report.write(f"{'mode':<{width}} {'corner':<6} {'item':<36} {'value':>10} {'target':>10} state\n")
        for mode, corner, item, value, limit, state in table:
            report.write(f"{mode:<{width}} {corner:<6} {item:<36} {value:>10} {limit:>10} {state}\n")
        for entry in failed:
            report.write(f"failed: {entry}\n")
    print(out.read_text(), end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
