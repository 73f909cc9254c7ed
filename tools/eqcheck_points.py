#!/usr/bin/env python3
"""Lists the points where two netlists differ, register by register, with eqcheck."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CLOCKS = ["core_clk", "mgmt_clk"]


def quoted(names):
    return ", ".join(f"'{name}'" for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cut", type=Path, help="folder with old.v and new.v")
    parser.add_argument("--old", type=Path, help="first netlist, in place of --cut")
    parser.add_argument("--new", type=Path, help="second netlist, in place of --cut")
    parser.add_argument("--prove", action="store_true",
                        help="pass only when the two are proven equal, and list the points that differ")
    parser.add_argument("--folder", required=True, type=Path, help="work folder, emptied first")
    parser.add_argument("--out", required=True, type=Path, help="points, one a line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200, help="seconds")
    parser.add_argument("libs", nargs="+", type=Path)
    args = parser.parse_args()

    if args.cut:
        inputs = {"old.v": args.cut / "old.v", "new.v": args.cut / "new.v"}
    elif args.old and args.new:
        inputs = {"old.v": args.old, "new.v": args.new}
    else:
        sys.exit("eqcheck_points: give --cut, or --old and --new")
    if args.prove:
        args.out.unlink(missing_ok=True)

    # The checker refuses inputs in its own folder and paths through links.
    folder = args.folder.resolve()
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "in").mkdir(parents=True)
    for name, path in inputs.items():
        shutil.copy(path, folder / "in" / name)

    # Registers are paired by name, and one sweep lists every point that
    # differs, where the default stops at the first few.
    job = [
        "input_paths:",
        "  - ['in/new.v']",
        "  - ['in/old.v']",
        "verilog_design1_top: 'scad_wbe'",
        "verilog_design2_top: 'scad_wbe'",
        f"liberty_files: [{quoted(str(lib.resolve()) for lib in args.libs)}]",
        "registers: paired",
        f"clock: [{quoted(CLOCKS)}]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "search: points",
        "max_reported_differences: 100000",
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
        sys.exit(f"eqcheck_points: the checker did not start: {error}")

    report_file = folder / "report.json"
    if not report_file.exists():
        sys.exit(f"eqcheck_points: no report (exit {status}), see {folder}/check.log")
    report = json.loads(report_file.read_text())
    if status == 0 and args.prove:
        # A pass must cover both designs whole: nothing dropped or let off.
        comparison = report.get("comparison") or {}
        counted = report.get("counted") or {}
        compared = comparison.get("compare_points_compared")
        gaps = [f"{key} {value}" for key, value, clean in (
            ("verdict", report.get("verdict"), "EQUIVALENT"),
            ("points compared", compared, comparison.get("compare_points_comparable")),
            ("instances dropped", counted.get("instances_dropped"), [0, 0]),
            ("sinks let off", counted.get("sinks_let_off"), 0),
            ("undriven nets let off", counted.get("no_source_let_off"), [False, False])) if value != clean]
        if gaps or not compared:
            sys.exit(f"eqcheck_points: exit 0 but not a whole proof: {', '.join(gaps) or 'no points'}")
        print(f"eqcheck_points: proven equivalent on {compared} points: {report.get('claim')}")
        return
    if status == 0:
        sys.exit("eqcheck_points: the two netlists are equivalent, so there is nothing to patch")

    # Exit 2 with the single reason points-left is the listing asked for. Every
    # other ending, an undecided point among them, stops the patch.
    reasons = report.get("reasons") or []
    if status != 2 or [reason.get("code") for reason in reasons] != ["points-left"]:
        sys.exit(f"eqcheck_points: exit {status}, {report.get('verdict')}: {report.get('why')}")
    reason = reasons[0]
    summary = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason["detail"])
    if not summary:
        sys.exit(f"eqcheck_points: unread summary: {reason['detail']}")
    differ, undecided = int(summary.group(1)), int(summary.group(2))
    if undecided:
        sys.exit(f"eqcheck_points: {undecided} points are not decided")
    points = []
    for item in reason.get("objects", []):
        kind, _, point = item.partition(" ")
        if kind != "differs" or not point:
            sys.exit(f"eqcheck_points: unread point: {item}")
        points.append(point)
    if len(points) != differ or reason.get("objects_count") != differ:
        sys.exit(f"eqcheck_points: {len(points)} points listed, {differ} counted")
    args.out.write_text("".join(f"{point}\n" for point in sorted(points)))
    if args.prove:
        sys.exit(f"eqcheck_points: not proven, {differ} points differ, listed in {args.out}")
    print(f"eqcheck_points: {differ} points differ, none undecided")


if __name__ == "__main__":
    main()
