#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

TOLERANCE_UM = 0.1
ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


class CheckError(Exception):
    pass


# SETTINGS

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"\s;#.*$", "", line.strip())
            match = re.match(r"set\s+(\w+)\s+(.*)$", line)
            if not match:
                continue
            name, value = match.groups()
            value = value.strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[name] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"setting {name} missing from the flow settings")
    value = settings[name]
    if kind is float:
        return float(value)
    if kind is list:
        return tokens(value)
    return value


def macro_plan(settings):
    plan = settings.get("macro_plan", "north_row")
    if plan not in ("north_row", "compact"):
        raise CheckError(f"macro plan {plan} is not handled")
    return plan


def tokens(value):
    return re.findall(r"\{[^}]*\}|\S+", value)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"layer {name} is not a metal layer")
    return int(match.group(1))


# LEF

def read_lefs(lef_dir):
    masters = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise CheckError(f"no LEF files in {lef_dir}")
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"name": words[1], "pins": {}, "class": "", "size": (0.0, 0.0)}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
    return masters


def signal_pin_edge(master):
    """Edge of the unrotated macro that holds its signal pins."""
    width, height = master["size"]
    sides = defaultdict(int)
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin["rects"]:
            distances = {"W": x0, "E": width - x1, "S": y0, "N": height - y1}
            sides[min(distances, key=distances.get)] += 1
    if not sides:
        raise CheckError(f"{master['name']} has no signal pins")
    return max(sides, key=sides.get)


def oriented_edge(edge, orient):
    flips = {
        "N": {},
        "FN": {"W": "E", "E": "W"},
        "FS": {"N": "S", "S": "N"},
        "S": {"W": "E", "E": "W", "N": "S", "S": "N"},
    }
    if orient not in flips:
        raise CheckError(f"orientation {orient} is not handled")
    return flips[orient].get(edge, edge)


# DEF

def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} does not exist")
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": defaultdict(set),
              "signal_wire_layers": set(), "units": None, "die": None}
    section = None
    statement = []
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line:
                continue
            words = line.split()
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = numbers[:4]
                elif words[0] == "ROW":
                    layout["rows"].append(row_box(words))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if line.endswith(";"):
                parse_statement(layout, section, " ".join(statement))
                statement = []
    if layout["units"] is None or layout["die"] is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    if not layout["components"]:
        raise CheckError(f"{path} has no COMPONENTS")
    return layout


def row_box(words):
    x, y = int(words[3]), int(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x = int(words[11]) if len(words) > 11 else 0
    return (x, y, count_x, count_y, step_x)


def parse_statement(layout, section, text):
    if not text.startswith("- "):
        return
    words = text.split()
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        if match:
            component.update(status=match.group(1), x=int(match.group(2)), y=int(match.group(3)),
                             orient=match.group(4))
        layout["components"][name] = component
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        net = re.search(r"\+ NET (\S+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        pin = {"net": net.group(1) if net else None, "use": use.group(1) if use else "SIGNAL",
               "direction": direction.group(1) if direction else "INPUT",
               "layers": re.findall(r"\+ LAYER (\w+)", text), "box": None}
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            x0, y0, x1, y1 = (int(layer.group(i)) for i in range(2, 6))
            pin["box"] = (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))
        layout["pins"][name] = pin
    elif section == "NETS":
        head = text.split(" + ")[0]
        terms = re.findall(r"\( (\S+) (\S+) \)", head)
        layout["nets"][name] = terms
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
            layout["signal_wire_layers"].add(layer)
    elif section == "SPECIALNETS":
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
            layout["special_layers"][name].add(layer)


def plain_name(name):
    """Hierarchical name with '/' as the only divider."""
    return name.replace("\\", "").replace(".", "/")


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, key, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {key}: {detail}")
        if not ok:
            self.failures += 1


def box_of(component, master, units):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0 = component["x"] / units
    y0 = component["y"] / units
    return (x0, y0, x0 + width, y0 + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def check_outline(report, settings, layout, floorplan, masters, fixed_outline=False):
    units = layout["units"]
    die = [value / units for value in layout["die"]]
    margin = setting(settings, "core_margin", float)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = setting(settings, "aspect_ratio", float)
    if macro_plan(settings) == "compact":
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        die_max = setting(settings, "die_area_max", float)
        report.result("outline/die_area", die_area <= die_max,
                      f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um = {die_area:.1f} um2 "
                      f"(goal at most {die_max:.1f})")
        row_height = setting(settings, "row_height", float)
        report.result("outline/aspect", abs(height - aspect * width) <= row_height + 1e-6,
                      f"core {width:.3f} x {height:.3f} um, height {height - aspect * width:+.3f} um "
                      f"from {aspect} x width (within one {row_height} um row)")
    else:
        report.result("outline/aspect", abs(height / width - aspect) <= 0.005 * aspect,
                      f"core {width:.3f} x {height:.3f} um, height/width {height / width:.4f} (target {aspect})")

    row_ok = True
    for x, y, count_x, count_y, step_x in layout["rows"]:
        x_end = (x + count_x * step_x) / units
        if x / units < core[0] - 1e-6 or x_end > core[2] + 1e-6 or y / units < core[1] - 1e-6 \
                or y / units > core[3] + 1e-6:
            row_ok = False
    report.result("outline/rows", row_ok and bool(layout["rows"]),
                  f"{len(layout['rows'])} rows inside the core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}")

    target = setting(settings, "start_utilization", float)
    cell_area = 0.0
    macro_area = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"master {component['master']} is in no LEF")
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in master["class"] and "ENDCAP" not in master["class"]:
            cell_area += area
    start = (cell_area + macro_area) / (width * height)
    # A speed grade takes its outline from the base grade's abstract, so its
    # start utilization follows from its netlist and is only reported.
    if fixed_outline:
        print(f"INFO start utilization {100 * start:.1f} % of the fixed core (cells {cell_area:.0f} um2, "
              f"macros {macro_area:.0f} um2)")
    else:
        basis = "derived" if macro_plan(settings) == "compact" else "target"
        report.result("outline/start_utilization", abs(start - target) <= 0.015,
                      f"{100 * start:.1f} % of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                      f"{basis} {100 * target:.0f} % +- 1.5)")

    placed_area = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        placed_area += master["size"][0] * master["size"][1]
    print(f"INFO placed utilization {100 * placed_area / (width * height):.1f} % "
          f"({placed_area:.0f} um2 with taps and macros)")
    return core


def macro_roles(settings, layout, masters):
    roles = {}
    role_masters = {
        "staging": setting(settings, "staging_master"),
        "descriptor": setting(settings, "descriptor_master"),
        "translation": setting(settings, "translation_master"),
        "completion": setting(settings, "completion_master"),
    }
    for role, master_name in role_masters.items():
        names = sorted(name for name, component in layout["components"].items()
                       if component["master"] == master_name)
        roles[role] = names
    blocks = [name for name, component in layout["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    return roles, blocks


def check_macros(report, settings, layout, masters, core):
    units = layout["units"]
    roles, blocks = macro_roles(settings, layout, masters)
    counts = {"staging": 8, "descriptor": 2, "translation": 1, "completion": 1}
    count_ok = all(len(roles[role]) == count for role, count in counts.items()) and len(blocks) == 12
    report.result("macros/count", count_ok,
                  ", ".join(f"{role} {len(roles[role])}" for role in counts) + f", blocks {len(blocks)}")
    if not count_ok:
        return {}

    wanted = {}
    staging_orient = setting(settings, "staging_orient", list)
    for index, name in enumerate(roles["staging"]):
        wanted[name] = staging_orient[index // 4]
    for name in roles["descriptor"]:
        wanted[name] = setting(settings, "descriptor_orient")
    wanted[roles["translation"][0]] = setting(settings, "translation_orient")
    wanted[roles["completion"][0]] = setting(settings, "completion_orient")

    boxes = {}
    edges = {}
    for name in blocks:
        component = layout["components"][name]
        master = masters[component["master"]]
        short = plain_name(name)
        if component["status"] not in ("FIXED", "FIRM") or component["x"] is None:
            report.result(f"macros/placed/{short}", False, f"status {component['status']}")
            continue
        box = box_of(component, master, units)
        boxes[name] = box
        edges[name] = oriented_edge(signal_pin_edge(master), component["orient"])
        expected = ORIENT_DEF[wanted[name]]
        report.result(f"macros/orientation/{short}", component["orient"] == expected,
                      f"{component['orient']} (wanted {expected}), pins face {edges[name]}")
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and \
            box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        on_grid = component["x"] % 54 == 0 and component["y"] % 48 == 0
        report.result(f"macros/inside/{short}", inside and on_grid,
                      f"box {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}, on the site and M4 grid {on_grid}")

    stack_gap = setting(settings, "stack_gap", float)
    clash = [(plain_name(a), plain_name(b)) for a in boxes for b in boxes
             if a < b and overlaps(grow(boxes[a], stack_gap / 2 - TOLERANCE_UM / 2), boxes[b])]
    report.result("macros/spacing", not clash,
                  f"no two macros closer than {stack_gap} um" if not clash else f"too close: {clash[:4]}")

    # Staging columns and the channel between their pin edges.
    ingress = setting(settings, "ingress_strip", float)
    channel = setting(settings, "staging_channel", float)
    bank0 = [boxes[name] for name in roles["staging"][:4] if name in boxes]
    bank1 = [boxes[name] for name in roles["staging"][4:] if name in boxes]
    if len(bank0) == 4 and len(bank1) == 4:
        west = min(box[0] for box in bank0) - core[0]
        gap = min(box[0] for box in bank1) - max(box[2] for box in bank0)
        faces = all(edges[name] == "E" for name in roles["staging"][:4]) and \
            all(edges[name] == "W" for name in roles["staging"][4:])
        report.result("macros/staging_channel",
                      abs(west - ingress) <= 0.5 and abs(gap - channel) <= 0.5 and faces,
                      f"ingress strip {west:.2f} um (plan {ingress}), channel {gap:.2f} um (plan {channel}), "
                      f"pin edges facing the channel {faces}")

    if macro_plan(settings) == "compact":
        check_compact_plan(report, settings, layout, masters, core, roles, boxes, edges)
        return {"boxes": boxes, "edges": edges}

    lookup = setting(settings, "lookup_strip", float)
    translation = roles["translation"][0]
    if translation in boxes and all(name in boxes for name in roles["descriptor"]):
        gap = min(boxes[name][0] for name in roles["descriptor"]) - boxes[translation][2]
        faces = edges[translation] == "E" and all(edges[name] == "W" for name in roles["descriptor"])
        report.result("macros/lookup_strip", abs(gap - lookup) <= 0.5 and faces,
                      f"translation to descriptors {gap:.2f} um (plan {lookup}), pin edges facing {faces}")

    completion = roles["completion"][0]
    if completion in boxes:
        box = boxes[completion]
        corner = abs(box[2] - core[2]) <= TOLERANCE_UM and abs(box[3] - core[3]) <= TOLERANCE_UM
        report.result("macros/completion_corner", corner,
                      f"upper right {box[2]:.3f} {box[3]:.3f}, core corner {core[2]:.3f} {core[3]:.3f}")
    return {"boxes": boxes, "edges": edges}


def check_compact_plan(report, settings, layout, masters, core, roles, boxes, edges):
    if len(boxes) != 12:
        report.result("macros/compact_plan", False, f"{12 - len(boxes)} macros not placed")
        return

    def size(role):
        return masters[layout["components"][roles[role][0]]["master"]]["size"]

    staging_w, staging_h = size("staging")
    translation_w, translation_h = size("translation")
    descriptor_w, descriptor_h = size("descriptor")
    completion_w, completion_h = size("completion")
    halo = setting(settings, "macro_halo", float)
    stack_gap = setting(settings, "stack_gap", float)
    completion_gap = setting(settings, "completion_gap", float)
    bank0_x = core[0] + setting(settings, "ingress_strip", float)
    bank1_x = bank0_x + staging_w + setting(settings, "staging_channel", float)

    # Plan positions, before the snap to the site and M4 grids
    plan = {}
    for index, name in enumerate(roles["staging"]):
        row = index % 4
        plan[name] = (bank0_x if index < 4 else bank1_x,
                      core[3] - (row + 1) * staging_h - row * stack_gap,
                      f"staging bank {index // 4} row {row}")
    translation = roles["translation"][0]
    translation_x = bank1_x + staging_w + 2 * halo
    plan[translation] = (translation_x, core[3] - translation_h, "translation, flush north")
    for row, name in enumerate(roles["descriptor"]):
        plan[name] = (core[2] - descriptor_w, core[3] - (row + 1) * descriptor_h - row * stack_gap,
                      f"descriptor row {row}, north-east corner")
    completion = roles["completion"][0]
    plan[completion] = (translation_x + translation_w - completion_w,
                        core[3] - translation_h - completion_gap - completion_h,
                        "completion, under the translation")
    for name, (x, y, rule) in plan.items():
        box = boxes[name]
        report.result(f"macros/place/{plain_name(name)}",
                      abs(box[0] - x) <= TOLERANCE_UM and abs(box[1] - y) <= TOLERANCE_UM,
                      f"at {box[0]:.3f} {box[1]:.3f}, plan {x:.3f} {y:.3f} ({rule})")

    descriptors = [boxes[name] for name in roles["descriptor"]]
    east = max(box[2] for box in descriptors)
    north = max(box[3] for box in descriptors)
    faces = all(edges[name] == "W" for name in roles["descriptor"])
    report.result("macros/descriptor_corner",
                  abs(east - core[2]) <= TOLERANCE_UM and abs(north - core[3]) <= TOLERANCE_UM and faces,
                  f"upper right {east:.3f} {north:.3f}, core corner {core[2]:.3f} {core[3]:.3f}, "
                  f"pin edges facing west {faces}")

    lookup = setting(settings, "lookup_strip", float)
    gap = min(box[0] for box in descriptors) - boxes[translation][2]
    faces = edges[translation] == "E" and all(edges[name] == "W" for name in roles["descriptor"])
    report.result("macros/lookup_strip", gap >= lookup - 1e-6 and faces,
                  f"translation to descriptors {gap:.2f} um (at least {lookup}), pin edges facing {faces}")

    # Completion under the translation's pin edge
    upper, lower = boxes[translation], boxes[completion]
    offset = lower[2] - upper[2]
    drop = upper[1] - lower[3]
    faces = edges[completion] == "E" and edges[translation] == "E"
    report.result("macros/completion_under_translation",
                  abs(offset) <= TOLERANCE_UM and abs(drop - completion_gap) <= TOLERANCE_UM and faces,
                  f"pin edge {offset:+.3f} um from the translation's, {drop:.3f} um below it "
                  f"(plan {completion_gap}), both facing east {faces}")


def check_keepouts(report, settings, layout, masters, core, macros):
    if not macros:
        report.result("keepout/macros", False, "macros not checked")
        return
    units = layout["units"]
    halo = setting(settings, "macro_halo", float)
    room = setting(settings, "pin_edge_room", float)
    boxes, edges = macros["boxes"], macros["edges"]
    kept = [grow(box, halo - 1e-3) for box in boxes.values()]

    intruders = []
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = box_of(component, master, units)
        for keepout in kept:
            if overlaps(box, keepout):
                intruders.append(plain_name(name))
                break
    report.result("keepout/cells", not intruders,
                  f"no cell within {halo} um of a macro" if not intruders
                  else f"{len(intruders)} cells inside a macro halo, e.g. {intruders[:3]}")

    row_hits = 0
    for x, y, count_x, count_y, step_x in layout["rows"]:
        row = (x / units, y / units, (x + count_x * step_x) / units, y / units + 0.27)
        if any(overlaps(row, keepout) for keepout in kept):
            row_hits += 1
    report.result("keepout/rows", row_hits == 0, f"{row_hits} rows reach into a macro halo")

    # Room in front of each pin edge: halo, hold-buffer rows, and the far side's own margin.
    for name, box in boxes.items():
        edge = edges[name]
        span = (box[1], box[3]) if edge in ("E", "W") else (box[0], box[2])
        front = box[2] if edge == "E" else box[0] if edge == "W" else box[3] if edge == "N" else box[1]
        clear = {"E": core[2] - front, "W": front - core[0], "N": core[3] - front, "S": front - core[1]}[edge]
        needed = halo + room
        for other, other_box in boxes.items():
            if other == name:
                continue
            if edge in ("E", "W"):
                along = other_box[1] < span[1] and span[0] < other_box[3]
                distance = other_box[0] - front if edge == "E" else front - other_box[2]
            else:
                along = other_box[0] < span[1] and span[0] < other_box[2]
                distance = other_box[1] - front if edge == "N" else front - other_box[3]
            if along and distance >= -1e-6 and distance < clear:
                clear = distance
                facing = {"E": "W", "W": "E", "N": "S", "S": "N"}[edge] == edges[other]
                needed = halo + room + (halo + room if facing else halo)
        report.result(f"keepout/pin_edge/{plain_name(name)}", clear >= needed - TOLERANCE_UM,
                      f"{clear:.2f} um clear in front of the {edge} pin edge (needs {needed:.1f})")


def port_matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def check_pins(report, settings, layout):
    units = layout["units"]
    die = [value / units for value in layout["die"]]
    sides = {
        "W": setting(settings, "west_ports", list),
        "E": setting(settings, "east_ports", list),
        "N": setting(settings, "north_ports", list),
        "S": setting(settings, "south_ports", list),
    }
    horizontal = setting(settings, "pin_hor_layers", list)
    vertical = setting(settings, "pin_ver_layers", list)
    supply_top = setting(settings, "supply_top_layer")

    wrong_side = []
    wrong_layer = []
    unmatched = []
    placed = defaultdict(list)
    signal_count = 0
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            report.result(f"pins/supply/{name}", set(pin["layers"]) == {supply_top},
                          f"on {sorted(set(pin['layers']))} (wanted {supply_top})")
            continue
        signal_count += 1
        box = pin["box"]
        if box is None:
            wrong_side.append(f"{name} unplaced")
            continue
        box = [value / units for value in box]
        touching = []
        if abs(box[0] - die[0]) < 1e-3:
            touching.append("W")
        if abs(box[2] - die[2]) < 1e-3:
            touching.append("E")
        if abs(box[1] - die[1]) < 1e-3:
            touching.append("S")
        if abs(box[3] - die[3]) < 1e-3:
            touching.append("N")
        wanted = [side for side, patterns in sides.items() if port_matches(name, patterns)]
        if len(wanted) != 1:
            unmatched.append(name)
            continue
        side = wanted[0]
        if touching != [side]:
            wrong_side.append(f"{name} on {touching or 'no edge'}")
        layers = horizontal if side in ("W", "E") else vertical
        if not pin["layers"] or any(layer not in layers for layer in pin["layers"]):
            wrong_layer.append(f"{name} on {pin['layers']}")
        for layer in pin["layers"]:
            placed[layer].append((tuple(box), name))

    report.result("pins/assigned", not unmatched,
                  f"{signal_count} signal pins, each named by exactly one side's patterns" if not unmatched
                  else f"{len(unmatched)} pins match no side or several: {unmatched[:5]}")
    report.result("pins/sides", not wrong_side,
                  "every port on its interface's side" if not wrong_side
                  else f"{len(wrong_side)} misplaced: {wrong_side[:5]}")
    report.result("pins/layers", not wrong_layer,
                  f"west and east on {horizontal}, north and south on {vertical}" if not wrong_layer
                  else f"{len(wrong_layer)} on other layers: {wrong_layer[:5]}")

    clashes = []
    for layer, items in placed.items():
        items.sort()
        for index, (box, name) in enumerate(items):
            for other_box, other in items[index + 1:index + 8]:
                if overlaps(box, other_box):
                    clashes.append(f"{name}/{other}")
    report.result("pins/overlap", not clashes,
                  "no two pins overlap" if not clashes else f"{len(clashes)} overlaps: {clashes[:4]}")

    clock = layout["pins"].get("core_clk")
    if clock and clock["box"]:
        centre = (clock["box"][0] + clock["box"][2]) / 2 / units
        middle = (die[0] + die[2]) / 2
        report.result("pins/core_clk_centre", abs(centre - middle) <= 2.0,
                      f"core_clk at x {centre:.2f} um, die centre {middle:.2f} um")
    else:
        report.result("pins/core_clk_centre", False, "core_clk not placed")


def check_layers(report, settings, layout):
    signal = setting(settings, "signal_layers")
    clock = setting(settings, "clock_layers")
    supply_top = layer_number(setting(settings, "supply_top_layer"))
    bottom, top = (layer_number(value) for value in signal.split("-"))
    clock_bottom, clock_top = (layer_number(value) for value in clock.split("-"))
    report.result("layers/signal_range", bottom >= 1 and top == 7 and clock_top <= 7 and clock_bottom >= 1,
                  f"signal {signal}, clock {clock} (signals on M1 to M7)")
    high = sorted(layer for layer in layout["signal_wire_layers"] if layer_number(layer) > 7)
    report.result("layers/signal_wires", not high,
                  "no signal wiring above M7" if not high else f"signal wiring on {high}")
    for net in ("VDD", "VSS"):
        layers = layout["special_layers"].get(net, set())
        mesh = {f"M{supply_top - 1}", f"M{supply_top}"}
        report.result(f"layers/supply_mesh/{net}", mesh <= layers, f"{net} wired on {sorted(layers)}")


# SCAN

def scan_graph(layout, masters):
    """Net of every instance pin, and the loads and driver of every net."""
    pin_net = {}
    loads = defaultdict(list)
    drivers = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port = layout["pins"].get(pin)
                if port is None:
                    raise CheckError(f"net {net} names a missing port {pin}")
                if port["use"] in ("POWER", "GROUND"):
                    continue
                if port["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            component = layout["components"].get(inst)
            if component is None:
                raise CheckError(f"net {net} names a missing instance {inst}")
            mpin = masters[component["master"]]["pins"].get(pin)
            if mpin is None:
                raise CheckError(f"{component['master']} has no pin {pin}")
            pin_net[(inst, pin)] = net
            if mpin["direction"] == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return pin_net, loads, drivers


def check_scan(report, settings, layout, masters):
    chains = int(setting(settings, "scan_chains"))
    skip = setting(settings, "scan_skip_patterns", list)
    pass_pattern = re.compile(setting(settings, "clock_pass_pattern"))
    # The resizer may change the latch's drive or threshold flavour.
    lockup = re.sub(r"x\d.*$", "x", setting(settings, "lockup_master"))
    pin_net, loads, drivers = scan_graph(layout, masters)
    components = layout["components"]

    def passes(inst):
        return inst != "PIN" and pass_pattern.search(components[inst]["master"]) is not None

    def single_input(inst):
        master = masters[components[inst]["master"]]
        inputs = [pin for pin, data in master["pins"].items()
                  if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK")]
        if "CLK" in inputs:
            return "CLK"
        return inputs[0] if len(inputs) == 1 else None

    def sinks(net, seen=None):
        """Loads of a net, looking through buffers and inverters."""
        seen = seen or set()
        found = []
        for inst, pin in loads.get(net, []):
            if passes(inst) and not components[inst]["master"].startswith("ICG"):
                output = output_net(inst)
                if output and output not in seen:
                    seen.add(output)
                    found.extend(sinks(output, seen))
            else:
                found.append((inst, pin))
        return found

    def output_net(inst):
        master = masters[components[inst]["master"]]
        for pin, data in master["pins"].items():
            if data["direction"] == "OUTPUT":
                return pin_net.get((inst, pin))
        return None

    def root(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN" or not passes(driver[0]):
                return net
            source = single_input(driver[0])
            if source is None or (driver[0], source) not in pin_net:
                return net
            net = pin_net[(driver[0], source)]
        raise CheckError(f"clock path through {net} does not end")

    def is_scan(inst):
        return components[inst]["master"].startswith("SDFH")

    flops = [name for name, component in components.items()
             if component["master"].startswith(("SDF", "DFF"))]
    scan_flops = {name for name in flops if is_scan(name)}
    skipped = [name for name in flops if any(fnmatch.fnmatchcase(plain_name(name), pattern) for pattern in skip)]
    plain_left = [name for name in flops if not is_scan(name) and name not in skipped]
    report.result("scan/all_flops", not plain_left,
                  f"{len(scan_flops)} scan flops, {len(skipped)} left out by name" if not plain_left
                  else f"{len(plain_left)} flops without scan, e.g. {[plain_name(n) for n in plain_left[:3]]}")
    scanned_sync = [plain_name(name) for name in skipped if is_scan(name)]
    report.result("scan/synchronizers", not scanned_sync and bool(skipped),
                  f"{len(skipped)} synchronizer and divider flops kept out of the chains" if not scanned_sync
                  else f"scanned: {scanned_sync[:4]}")

    enable_net = next((net for net, driver in drivers.items() if driver == ("PIN", "scan_en")), None)
    bad_enable = [plain_name(name) for name in scan_flops
                  if (name, "SE") not in pin_net or enable_net is None or root(pin_net[(name, "SE")]) != enable_net]
    report.result("scan/enable", not bad_enable,
                  "every SE pin on the scan_en tree" if not bad_enable
                  else f"{len(bad_enable)} SE pins elsewhere, e.g. {bad_enable[:3]}")

    stitched = set()
    lengths = []
    chain_ok = True
    for index in range(chains):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = layout["pins"].get(port_in, {}).get("net")
        elements = []
        problem = None
        last_root = None
        last_clock_root = None
        while problem is None:
            found = sinks(net) if net else []
            scan_loads = [item for item in found
                          if (item[0] != "PIN" and ((is_scan(item[0]) and item[1] == "SI")
                                                    or (components[item[0]]["master"].startswith(lockup) and item[1] == "D")))]
            ends = [item for item in found if item == ("PIN", port_out)]
            if ends and not scan_loads:
                break
            if len(scan_loads) != 1:
                problem = f"{len(scan_loads)} scan loads after {len(elements)} elements"
                break
            inst, pin = scan_loads[0]
            if inst in stitched:
                problem = f"{plain_name(inst)} reached twice"
                break
            stitched.add(inst)
            clock_root = root(pin_net.get((inst, "CLK"), ""))
            if components[inst]["master"].startswith(lockup):
                if last_root is None or clock_root != last_root:
                    problem = f"lockup {plain_name(inst)} not on the launching tree"
                    break
                last_clock_root = "lockup"
                net = pin_net.get((inst, "Q"))
                continue
            if any(fnmatch.fnmatchcase(plain_name(inst), pattern) for pattern in skip):
                problem = f"synchronizer {plain_name(inst)} in the chain"
                break
            if last_root is not None and clock_root != last_root and last_clock_root != "lockup":
                problem = f"{plain_name(inst)} changes tree without a lockup latch"
                break
            elements.append(inst)
            last_root = clock_root
            last_clock_root = clock_root
            net = pin_net.get((inst, "QN"))
        if problem:
            chain_ok = False
        lengths.append(len(elements))
        report.result(f"scan/chain/{index}", problem is None,
                      f"{len(elements)} flops from {port_in} to {port_out}" if problem is None else problem)
    missing = scan_flops - stitched
    report.result("scan/coverage", chain_ok and not missing,
                  f"{len(stitched)} elements in {chains} chains, longest {max(lengths) if lengths else 0}"
                  if not missing else f"{len(missing)} scan flops in no chain")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the placed layout.")
    parser.add_argument("--def", dest="def_file", default="build/pnr/6_detail_place.def")
    parser.add_argument("--floorplan-def", default="build/pnr/1_floorplan.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--grade-settings", help="a grade's settings, read after --settings and overriding them")
    parser.add_argument("--fixed-outline", action="store_true",
                        help="the outline comes from an abstract, so start utilization is not judged")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        if args.grade_settings:
            settings.update(read_settings(args.grade_settings))
        masters = read_lefs(args.lef_dir)
        layout = read_def(args.def_file)
        floorplan = read_def(args.floorplan_def)
        core = check_outline(report, settings, layout, floorplan, masters, args.fixed_outline)
        macros = check_macros(report, settings, layout, masters, core)
        check_keepouts(report, settings, layout, masters, core, macros)
        check_pins(report, settings, layout)
        check_layers(report, settings, layout)
        check_scan(report, settings, layout, masters)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check: {type(error).__name__}: {error}")
        print("floorplan check: could not run")
        return 2
    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
