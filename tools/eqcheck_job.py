#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

CLOCKS = ["core_clk", "mgmt_clk"]
SCAN_OUTPUT = "scan_out"
FREE_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def without_scan_output(text):
    header = re.search(r"\bmodule\s+scad_wbe\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("eqcheck_job: no module scad_wbe in the netlist")
    ports = [port.strip() for port in header[1].split(",")]
    if SCAN_OUTPUT not in ports:
        sys.exit(f"eqcheck_job: the netlist has no port {SCAN_OUTPUT}")
    kept = ", ".join(port for port in ports if port != SCAN_OUTPUT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+\[\d+:\d+\])?\s+{SCAN_OUTPUT}\s*;", rf"wire\1 {SCAN_OUTPUT};", text, count=1)
    if count != 1:
        sys.exit(f"eqcheck_job: no declaration of the output {SCAN_OUTPUT}")
    return text


def quoted(names):
    return ", ".join(f"'{name}'" for name in names)


def main():
    parser = argparse.ArgumentParser(description="Write the job that proves a netlist of scad_wbe against the RTL.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", required=True, type=Path)
    parser.add_argument("--findings", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200, help="seconds")
    parser.add_argument("libs", nargs="+", type=Path)
    args = parser.parse_args()

    inputs = args.folder.resolve() / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    (inputs / "scad_wbe.v").write_text(without_scan_output(args.netlist.read_text()))
    shutil.copytree(args.stages, inputs / "stages", dirs_exist_ok=True)

    boxes = inputs / "ref.v.boxes"
    golden = ["in/ref.v", "in/ref.v.boxes"] if boxes.exists() else ["in/ref.v"]
    candidate = ["in/scad_wbe.v", "in/ref.v.boxes"] if boxes.exists() else ["in/scad_wbe.v"]
    # Where the RTL leaves a value open, the netlist may take either one.
    kinds = {line.split()[0] for line in args.findings.read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & FREE_VALUES else "free"

    libs = [str(lib.resolve()) for lib in args.libs]

    # Several clocks need control_rule off, so glitches and crossings are left
    # to the crossing check of sign-off.
    job = [
        "input_paths:",
        f"  - [{quoted(golden)}]",
        f"  - [{quoted(candidate)}]",
        "verilog_design1_top: 'scad_wbe'",
        "verilog_design2_top: 'scad_wbe'",
        f"liberty_files: [{quoted(libs)}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{quoted(CLOCKS)}]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
    ]
    (args.folder.resolve() / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
