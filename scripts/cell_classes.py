import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")

# Added cells by name, in the order tried. The tree and hold classes come
# from the router session instead.
NAME_CLASSES = [
    ("SRAM clock drivers", re.compile(r"u_macro_clock_drive\d*$")),
    ("clock tree buffers and pads", re.compile(r"^(clkbuf_|clkload|.*_pad_\d+$|divider_clock_drive|u_(half|quarter)_flop_drive|u_\w+_mux_test_drive)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan lockup latches", re.compile(r"^scan_lockup_\d+_\d+$")),
    ("setup and slew repair", re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|max_length|fanout)\d+$")),
    ("logic rebuilt by repair", re.compile(r"^remap\d+$")),
    ("functional ECO: gates copied from the new netlist", re.compile(r"^eco_\d+$")),
    ("functional ECO: corrections and inverters", re.compile(r"^eco_fix\d+$")),
    ("functional ECO: isolation buffers", re.compile(r"^eco_isolation_\d+$")),
    ("functional ECO: tie cells", re.compile(r"^eco_tie_\d+$")),
]
PHYSICAL = [
    ("taps and end caps", re.compile(r"^TAPCELL_")),
    ("fill and decap", re.compile(r"^(FILLER|DECAP)")),
]


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def synthesized_names(path):
    names = set()
    for line in pathlib.Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            names.add(plain(match.group(2)))
    if not names:
        raise SystemExit(f"cell classes: no instance read from {path}")
    return names


def hold_class(start, start_domain, end, end_domain):
    """Path class of a hold buffer from the worst hold path through it."""
    end_pin = end.rsplit("/", 1)[-1]
    if end_pin == "SI" or re.search(r"scan_lockup_\d+_\d+/D$", plain(end)):
        return "hold: scan input port to first flop" if start_domain == "port" else "hold: scan chain, flop to next flop"
    if start_domain == "port":
        return "hold: input ports"
    if end_domain == "port":
        return "hold: output ports"
    if end_domain == "sram":
        return "hold: SRAM inputs"
    if start_domain == "sram":
        return "hold: SRAM outputs"
    if "mgmt_clk" in (start_domain, end_domain):
        return "hold: management side"
    divided = ("half_clk", "quarter_clk")
    if start_domain == "core_clk" and end_domain in divided:
        return "hold: core_clk to half_clk or quarter_clk"
    if start_domain in divided and end_domain == "core_clk":
        return "hold: half_clk or quarter_clk to core_clk"
    if start_domain in divided and end_domain in divided:
        return "hold: within half_clk and quarter_clk" if start_domain == end_domain else "hold: between half_clk and quarter_clk"
    if start_domain == end_domain == "core_clk":
        return "hold: within core_clk"
    raise ValueError(f"no hold class for {start} ({start_domain}) to {end} ({end_domain})")


def classify(lines, synthesized, added_registers=frozenset()):
    cells = {}
    trees = {}
    holds = {}
    spares = set()
    done = False
    for line in lines:
        if line.startswith("cell: "):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"unparsed line: {line}")
            cells[plain(fields[1])] = fields[2]
        elif line.startswith("tree: "):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"unparsed line: {line}")
            trees[plain(fields[2])] = fields[1]
        elif line.startswith("hold: "):
            fields = line.split()
            if len(fields) == 3 and fields[2] == "none":
                holds[fields[1]] = ("hold: on no timed path", None, None)
            elif len(fields) == 8:
                _, name, scene, slack, start, start_domain, end, end_domain = fields
                holds[name] = (hold_class(start, start_domain, end, end_domain), scene, float(slack))
            else:
                raise ValueError(f"unparsed line: {line}")
        elif line.startswith("spare: "):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"unparsed line: {line}")
            spares.add(plain(fields[1]))
        elif line.startswith("cell classes: done"):
            done = True
    if not done or not cells:
        raise ValueError("the router session did not finish")

    counts = collections.Counter()
    scenes = collections.defaultdict(collections.Counter)
    worst = {}
    for name, master in cells.items():
        physical = next((label for label, pattern in PHYSICAL if pattern.match(master)), None)
        if physical:
            counts[physical] += 1
            continue
        if master.startswith("fakeram"):
            counts["macros"] += 1
            continue
        if name in synthesized:
            counts["synthesized, kept"] += 1
            continue
        if name in added_registers:
            counts["functional ECO: added registers"] += 1
            continue
        if name in spares:
            if master.startswith("TIE"):
                counts["spare cells: tie cells"] += 1
            elif master.startswith("SDF"):
                counts["spare cells: scan flops"] += 1
            else:
                counts["spare cells: gates"] += 1
            continue
        if name in holds:
            label, scene, slack = holds[name]
            counts[label] += 1
            if scene:
                scenes[label][scene] += 1
                worst[label] = min(worst.get(label, slack), slack)
            continue
        if name in trees:
            counts[f"{trees[name]} tree buffers"] += 1
            continue
        if master.startswith("TIE"):
            counts["tie cells split by repair"] += 1
            continue
        label = next((label for label, pattern in NAME_CLASSES if pattern.search(name)), None)
        if label is None:
            raise ValueError(f"no class for added cell {name} ({master})")
        counts[label] += 1
    missing = [name for name in holds if name not in cells]
    if missing:
        raise ValueError(f"hold buffers not among the cells: {missing[:5]}")
    missing = sorted(spares - set(cells))
    if missing:
        raise ValueError(f"spare cells not among the cells: {missing[:5]}")
    counts["synthesized, removed by repair"] = len(synthesized - set(cells))
    return counts, scenes, worst


def table(counts, scenes, worst):
    fixed = ("synthesized, kept", "synthesized, removed by repair", "macros", "taps and end caps", "fill and decap")
    added_labels = [label for label in counts if label not in fixed]
    added = sum(counts[label] for label in added_labels)
    kept = counts["synthesized, kept"]
    removed = counts["synthesized, removed by repair"]
    hold_total = sum(counts[label] for label in added_labels if label.startswith("hold:"))
    rows = [("synthesized standard cells", kept + removed, ""),
            ("removed or rebuilt by repair", -removed, ""),
            ("added by layout", added, "")]
    for label in sorted(added_labels, key=lambda item: (item.startswith("hold:"), -counts[item])):
        note = ""
        if label in scenes:
            note = ", ".join(f"{scene} {count}" for scene, count in sorted(scenes[label].items()))
            note += f"; worst {worst[label]:.1f} ps"
        rows.append(("  " + label, counts[label], note))
    rows.append(("  hold buffers, all", hold_total, ""))
    rows.append(("placed standard cells", kept + added, ""))
    rows.append(("macros", counts["macros"], ""))
    rows.append(("taps and end caps, not counted", counts["taps and end caps"], ""))
    rows.append(("fill and decap, not counted", counts["fill and decap"], ""))
    width = max(len(label) for label, _, _ in rows)
    lines = [f"{'class':<{width}} {'cells':>7}  hold buffers by the scene of their worst path"]
    lines += [f"{label:<{width}} {count:>7}  {note}".rstrip() for label, count, note in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cells that layout added to the synthesized netlist, by class.")
    parser.add_argument("--db")
    parser.add_argument("--spef", default="", help="extraction of the database; empty for placement estimates")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--eco-synth", help="netlist of a functional ECO, whose new registers keep their names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--script", default="scripts/cell_classes.tcl")
    parser.add_argument("--log", help="sort the cells of this session log instead of running the router")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the router's command line, after --")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    if args.log:
        log_path = pathlib.Path(args.log)
    else:
        command = [word for word in args.command if word != "--"]
        if not command or not args.db:
            print("cell classes: no database or no command to run the router")
            return 1
        log_path = out.with_suffix(".log")
        environment = dict(os.environ, CELL_CLASSES_DB=args.db, CELL_CLASSES_SPEF=args.spef)
        with open(log_path, "w") as log:
            status = subprocess.run(command + [args.script], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        if status != 0:
            print(f"cell classes: the router session failed (exit {status}), see {log_path}")
            return 1
    synthesized = synthesized_names(args.synth)
    added_registers = frozenset()
    if args.eco_synth:
        added_registers = frozenset(name for name in synthesized_names(args.eco_synth) - synthesized
                                    if not re.match(r"^_\d+_$", name))
    try:
        counts, scenes, worst = classify(log_path.read_text().splitlines(), synthesized, added_registers)
    except ValueError as error:
        print(f"cell classes: {error}")
        return 1
    text = table(counts, scenes, worst)
    out.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
