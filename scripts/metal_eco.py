import argparse
import json
import re
import sys
from collections import Counter

NAME = re.compile(r"^[^\s{}]+$")
LAYER_ORDER = re.compile(r"^(M|V)(\d+)$")


def fail(message):
    print(f"metal eco: {message}", file=sys.stderr)
    return 1


# DEF SECTIONS
def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, keyword):
    start = next((index for index, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    if start is None:
        raise ValueError(f"no {keyword} section")
    end = lines.index("END " + keyword, start)
    return start, end


def entries(lines, keyword):
    """Entries of a section by name, each its list of lines."""
    start, end = section(lines, keyword)
    found = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1]
            if name in found:
                raise ValueError(f"{keyword}: {name} twice")
            found[name] = []
            order.append(name)
        if name is None:
            raise ValueError(f"{keyword}: text before the first entry")
        found[name].append(line)
    return found, order


def components(lines):
    placed = {}
    for name, text in entries(lines, "COMPONENTS")[0].items():
        tokens = " ".join(text).split()
        master = tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                place = (tokens[index + 2], tokens[index + 3], tokens[index + 5])
            elif token == "UNPLACED" and tokens[index - 1] == "+":
                place = ("-", "-", "-")
        if place is None:
            raise ValueError(f"component {name} has no placement")
        placed[name] = (master,) + place
    return placed


def split_net(text):
    """Connections and attributes of a net, and its routing statements."""
    joined = " ".join(line.strip() for line in text)
    if not joined.endswith(";"):
        raise ValueError(f"net entry does not end with ';': {joined[:80]}")
    joined = joined[:-1]
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", joined)
    if match is None:
        return joined.strip(), []
    head = joined[:match.start()].strip()
    body = joined[match.end():]
    return head, [statement.split() for statement in re.split(r"\bNEW\b", body)]


def pins(head):
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def attributes(head):
    return re.sub(r"\( \S+ \S+ \)", " ", head).split()


# ROUTING SHAPES
def shapes(statements, via_layers):
    """Wire segments, patches and vias of a net, as (layer, shape) items."""
    found = []
    for statement in statements:
        layer = statement[0]
        point = None
        index = 1
        while index < len(statement):
            token = statement[index]
            if token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else ""
                if point is not None:
                    ends = sorted([point[:2], (x, y)])
                    found.append((layer, ("wire",) + ends[0] + ends[1] + (point[2], extension)))
                point = (x, y, extension)
                index = close + 1
            elif token == "RECT":
                close = statement.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:close])
                found.append((layer, ("rect", point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                index = close + 1
            else:
                if token not in via_layers:
                    raise ValueError(f"unknown routing token {token}")
                for via_layer in via_layers[token]:
                    found.append((via_layer, ("via", token, point[0], point[1])))
                index += 1
    return found


def wire_length(statements, vias):
    length = Counter()
    for layer, shape in shapes(statements, vias):
        if shape[0] == "wire":
            length[layer] += abs(shape[3] - shape[1]) + abs(shape[4] - shape[2])
    return length


def via_layers(lef_path, def_lines):
    layers = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            tokens = line.split()
            if len(tokens) >= 2 and tokens[0] == "VIA":
                name = tokens[1]
                layers[name] = []
            elif tokens[:1] == ["END"] and name is not None and tokens[1:2] == [name]:
                name = None
            elif name is not None and len(tokens) >= 2 and tokens[0] == "LAYER":
                layers[name].append(tokens[1])
    start, end = section(def_lines, "VIAS")
    for line in def_lines[start + 1:end]:
        tokens = line.split()
        if tokens[:1] != ["-"]:
            continue
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            layers[tokens[1]] = tokens[at + 1:at + 4]
        else:
            layers[tokens[1]] = sorted({tokens[at + 1] for at, token in enumerate(tokens) if token == "RECT"})
    return layers


def layer_key(layer):
    match = LAYER_ORDER.match(layer)
    return (int(match.group(2)), match.group(1) == "V") if match else (99, layer)


# EDITS
def read_edits(args):
    try:
        with open(args.json) as handle:
            edits = json.load(handle)
    except (OSError, ValueError) as error:
        return fail(f"edits {args.json}: {error}")
    if not isinstance(edits, dict) or set(edits) - {"new_nets", "connect", "map"} or "connect" not in edits:
        return fail(f"edits {args.json}: expected an object with new_nets, connect and map")
    new_nets = edits.get("new_nets", [])
    connects = edits["connect"]
    if not isinstance(new_nets, list) or not isinstance(connects, list) or not connects:
        return fail(f"edits {args.json}: new_nets and connect must be lists, connect not empty")
    lines = []
    for net in new_nets:
        if not isinstance(net, str) or not NAME.match(net):
            return fail(f"edits: new net name {net!r} is not a plain name")
        if new_nets.count(net) > 1:
            return fail(f"edits: new net {net} listed twice")
        lines.append(f"new {net}")
    seen = set()
    targets = set()
    for item in connects:
        if not isinstance(item, dict) or set(item) != {"inst", "pin", "net"}:
            return fail(f"edits: connect entry {item!r} needs exactly inst, pin and net")
        if not all(isinstance(value, str) and NAME.match(value) for value in item.values()):
            return fail(f"edits: connect entry {item!r} has a name that is not plain")
        pin = (item["inst"], item["pin"])
        if pin in seen:
            return fail(f"edits: pin {item['inst']}/{item['pin']} is moved twice")
        seen.add(pin)
        targets.add(item["net"])
        lines.append(f"connect {item['inst']} {item['pin']} {item['net']}")
    for net in new_nets:
        if net not in targets:
            return fail(f"edits: new net {net} gets no pin")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"metal eco: {len(connects)} pin moves, {len(new_nets)} new nets")
    return 0


# PLACEMENT GUARD
def guard(args):
    try:
        start = components(read_lines(args.start))
        layout = components(read_lines(args.layout))
    except (OSError, ValueError) as error:
        return fail(f"guard: {error}")
    faults = []
    for name in sorted(set(start) | set(layout)):
        if name not in layout:
            faults.append(f"start cell {name} ({start[name][0]}) removed")
        elif name not in start:
            faults.append(f"cell {name} ({layout[name][0]}) added")
        elif start[name][0] != layout[name][0]:
            faults.append(f"start cell {name} changed master from {start[name][0]} to {layout[name][0]}")
        elif start[name][1:] != layout[name][1:]:
            faults.append(f"start cell {name} moved from ({' '.join(start[name][1:3])}) {start[name][3]}"
                          f" to ({' '.join(layout[name][1:3])}) {layout[name][3]}")
    if faults:
        for fault in faults[:20]:
            print(f"metal eco guard ({args.label}): {fault}", file=sys.stderr)
        return fail(f"guard ({args.label}): {len(faults)} placement changes against {args.start}, stage stopped")
    print(f"metal eco guard ({args.label}): {len(start)} start cells keep master, place and orientation")
    return 0


# SPLICE
def splice(args):
    patched = read_lines(args.patched)
    routed_lines = read_lines(args.routed)
    changed = read_lines(args.nets)
    changed = [name for name in changed if name]
    kept = set(name for name in read_lines(args.kept) if name) if args.kept else set()
    routed = entries(routed_lines, "NETS")[0]
    start, end = section(patched, "NETS")
    nets, order = entries(patched, "NETS")
    for name in changed:
        if name not in nets or name not in routed:
            return fail(f"splice: changed net {name} missing from {args.patched if name not in nets else args.routed}")
        old_head, old_routing = split_net(nets[name])
        new_head, new_routing = split_net(routed[name])
        if pins(old_head) != pins(new_head) or attributes(old_head) != attributes(new_head):
            return fail(f"splice: net {name} has other pins or attributes in {args.routed}")
        if old_routing and name not in kept:
            return fail(f"splice: changed net {name} still has wires in {args.patched}")
        if name in kept and not old_routing:
            return fail(f"splice: kept net {name} has no wires in {args.patched}")
        if len(pins(new_head)) > 1 and not new_routing:
            return fail(f"splice: changed net {name} was not routed")
        nets[name] = routed[name]
    body = [line for name in order for line in nets[name]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(patched[:start + 1] + body + patched[end:]))
    print(f"metal eco: {len(changed)} routed nets spliced into {args.out}")
    return 0


# REPORT
def report(args):
    start_lines = read_lines(args.start)
    final_lines = read_lines(args.final)
    changed = [name for name in read_lines(args.nets) if name]
    vias = via_layers(args.tech_lef, start_lines)
    final_vias = via_layers(args.tech_lef, final_lines)
    start_nets = entries(start_lines, "NETS")[0]
    final_nets = entries(final_lines, "NETS")[0]
    faults = []

    # Supply wiring, cells, pins and vias must be the text of the start.
    for keyword in ("SPECIALNETS", "COMPONENTS", "PINS", "VIAS", "NONDEFAULTRULES"):
        first, last = section(start_lines, keyword)
        final_first, final_last = section(final_lines, keyword)
        if start_lines[first:last] != final_lines[final_first:final_last]:
            faults.append(f"{keyword} differs from the start")
    head_end = section(start_lines, "VIAS")[0]
    if start_lines[:head_end] != final_lines[:section(final_lines, "VIAS")[0]]:
        faults.append("die, rows or tracks differ from the start")

    # Shapes by layer, every net and the held nets alone
    all_layers = Counter()
    held_layers = Counter()
    held_text = 0
    for name in sorted(set(start_nets) | set(final_nets)):
        before = Counter(shapes(split_net(start_nets[name])[1], vias)) if name in start_nets else Counter()
        after = Counter(shapes(split_net(final_nets[name])[1], final_vias)) if name in final_nets else Counter()
        differ = Counter(layer for layer, _ in (before - after) + (after - before))
        all_layers.update(differ)
        if name not in changed:
            held_layers.update(differ)
            if start_nets.get(name) != final_nets.get(name):
                held_text += 1
    if held_layers or held_text:
        faults.append(f"held nets that differ from the start: {held_text}, on layers "
                      f"{' '.join(sorted(held_layers, key=layer_key))}")
    unexpected = set(final_nets) - set(start_nets) - set(changed)
    if unexpected:
        faults.append(f"nets added outside the edits: {' '.join(sorted(unexpected))}")

    layers = sorted({layer for values in vias.values() for layer in values}
                    | {layer for layer, _ in all_layers.items()}, key=layer_key)
    lines = [f"metal-only stage against {args.start}, written by scripts/metal_eco.py report", ""]
    lines.append("changed nets (pins before and after, wire um by layer before -> after)")
    total = Counter()
    for name in changed:
        before_head, before_routing = split_net(start_nets[name]) if name in start_nets else ("", [])
        after_head, after_routing = split_net(final_nets[name]) if name in final_nets else ("", [])
        before = wire_length(before_routing, vias)
        after = wire_length(after_routing, final_vias)
        total.update({layer: after[layer] - before[layer] for layer in set(before) | set(after)})
        used = sorted(set(before) | set(after), key=layer_key)
        spans = "  ".join(f"{layer} {before[layer] / 1000:.2f} -> {after[layer] / 1000:.2f}" for layer in used)
        lines.append(f"  {name}: pins {len(pins(before_head))} -> {len(pins(after_head))}, "
                     f"wire {sum(before.values()) / 1000:.2f} -> {sum(after.values()) / 1000:.2f} um")
        lines.append(f"      {spans if spans else 'no wire'}")
        lost = sorted(set(pins(before_head)) - set(pins(after_head)))
        gained = sorted(set(pins(after_head)) - set(pins(before_head)))
        for label, items in (("lost", lost), ("gained", gained)):
            if items:
                lines.append(f"      {label}: {', '.join(items)}")
    lines.append("")
    lines.append("wire added by layer (um): " + "  ".join(
        f"{layer} {total[layer] / 1000:+.2f}" for layer in sorted(total, key=layer_key) if total[layer]))
    lines.append(f"changed nets: {len(changed)}")
    lines.append("")
    lines.append("layers whose shapes differ from the start (shapes added or removed)")
    touched = [layer for layer in layers if all_layers[layer]]
    held = [layer for layer in layers if not all_layers[layer]]
    for layer in touched:
        lines.append(f"  {layer:4} {all_layers[layer]:6d}")
    lines.append(f"layers changed: {' '.join(touched)}")
    lines.append(f"layers held: {' '.join(held)}")
    lines.append(f"held nets: {len(final_nets) - len(changed)}, differing from the start: {held_text}")
    lines.append("supply nets, cells, pins, die and tracks: " + ("differ" if faults else "as in the start"))
    for fault in faults:
        lines.append(f"FAULT {fault}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-6 - len(faults):]))
    if faults:
        return fail(f"report: {len(faults)} faults, see {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("edits")
    command.add_argument("--json", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("guard")
    command.add_argument("--start", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--label", default="after")
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--kept", help="changed nets that keep their wires, one a line")
    command.add_argument("--out", required=True)
    command = commands.add_parser("report")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"edits": read_edits, "guard": guard, "splice": splice, "report": report}[args.command](args)
    except (OSError, ValueError, KeyError) as error:
        return fail(f"{args.command}: {error!r}")


if __name__ == "__main__":
    sys.exit(main())
