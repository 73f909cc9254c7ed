#!/usr/bin/env python3
"""Proves a layout netlist equal to a synthesized one with eqcheck, registers free, in functional mode."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from eqcheck_job import CLOCKS, quoted, without_scan_output


def library_cells(paths):
    """Names of the cells that the libraries describe."""
    import gzip
    names = set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", handle.read(), re.M))
    return names


def physical_count(text, cells):
    """Instances whose masters no library holds: fill, decap and tap cells."""
    count = 0
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in cells and master not in ("module", "input", "output", "inout", "wire"):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True, type=Path, help="the synthesized netlist")
    parser.add_argument("--candidate", required=True, type=Path, help="the layout netlist")
    parser.add_argument("--folder", required=True, type=Path, help="work folder, emptied first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200, help="seconds")
    parser.add_argument("libs", nargs="+", type=Path)
    args = parser.parse_args()

    # The checker refuses inputs in its own folder and paths through links.
    folder = args.folder.resolve()
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "in").mkdir(parents=True)
    candidate = args.candidate.read_text()
    (folder / "in" / "golden.v").write_text(without_scan_output(args.golden.read_text()))
    (folder / "in" / "candidate.v").write_text(without_scan_output(candidate))
    dropped = physical_count(candidate, library_cells(args.libs))

    # Registers free, as in the check against the RTL, since a spare flop
    # holds an added register under its own name.
    job = [
        "input_paths:",
        "  - ['in/golden.v']",
        "  - ['in/candidate.v']",
        "verilog_design1_top: 'scad_wbe'",
        "verilog_design2_top: 'scad_wbe'",
        f"liberty_files: [{quoted(str(lib.resolve()) for lib in args.libs)}]",
        "mode: replace",
        f"clock: [{quoted(CLOCKS)}]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    try:
        with open(folder / "check.log", "w") as log:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
    except OSError as error:
        sys.exit(f"prove_netlists: the checker did not start: {error}")

    report_file = folder / "report.json"
    if not report_file.exists():
        sys.exit(f"prove_netlists: no report (exit {status}), see {folder}/check.log")
    report = json.loads(report_file.read_text())
    if status != 0:
        sys.exit(f"prove_netlists: not proven, exit {status}, {report.get('verdict')}: "
                 f"{report.get('why') or 'see ' + str(folder / 'check.log')}")

    # A pass must cover both netlists whole: only the physical cells of the
    # layout may be dropped, and nothing is let off.
    comparison = report.get("comparison") or {}
    counted = report.get("counted") or {}
    compared = comparison.get("compare_points_compared")
    gaps = [f"{key} {value}" for key, value, clean in (
        ("verdict", report.get("verdict"), "EQUIVALENT"),
        ("points compared", compared, comparison.get("compare_points_comparable")),
        ("instances dropped", counted.get("instances_dropped"), [0, dropped]),
        ("sinks let off", counted.get("sinks_let_off"), 0),
        ("undriven nets let off", counted.get("no_source_let_off"), [False, False])) if value != clean]
    if gaps or not compared:
        sys.exit(f"prove_netlists: exit 0 but not a whole proof: {', '.join(gaps) or 'no points'}")
    print(f"prove_netlists: proven equivalent on {compared} points, {dropped} physical cells of the layout "
          f"dropped: {report.get('claim')}")


if __name__ == "__main__":
    main()
