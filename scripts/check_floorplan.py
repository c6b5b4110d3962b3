#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL... [--build DIR] [--def FILE] [--config FILE]

Reads BUILD/LEVEL/place/LEVEL.def (BUILD is build unless given) and
flow/LEVEL/config.mk. A level that
has no placed DEF fails, as does any line of the DEF that cannot be read.
"""

import argparse
import fnmatch
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Targets of the specification's floorplan, by level, with the outlines of the RTL freeze
TARGETS = {
    "mf_bank": {
        "outline": (189.0, 99.9),
        "utilization": 54.0,
        "layers": ("M2", "M6"),
        "supply_layer": "M6",
        "edges": [("res_*", "south", (0.75, 1.0)), ("*", "south", None)],
        "chains": [(0, "clk"), (1, "clk")],
        "mirrored": True,
    },
    "mf_seq": {
        "outline": (110.0, 230.04),
        "utilization": 54.0,
        "layers": ("M2", "M6"),
        "supply_layer": "M6",
        "edges": [("m_seq_*", "east", None), ("*", "west", None)],
        "chains": [(0, "clk"), (1, "clk"), (2, "clk")],
        "mirrored": False,
    },
    "culiacan_mf": {
        "outline": (515.376, 259.74),
        "utilization": None,
        "layers": ("M2", "M7"),
        "supply_layer": "M9",
        "edges": [
            ("s_axis_*", "west", None),
            ("m_seq_*", "east", None),
            ("s_axil_*", "north", None),
            ("axil_*", "north", None),
            ("*", "south", None),
        ],
        "chains": [(index, "clk") for index in range(11)] + [(11, "axil_clk")],
        "mirrored": False,
        "keep_out": ("mf_sensor", 4.0, "M7"),
    },
}

OUTLINE_TOLERANCE_UM = 2.0   # each side, against the planned outline
UTILIZATION_BAND = 6.0       # points either side of the planned figure
PIN_FRONT_UM = 6.0           # free depth in front of a macro's pin edge
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PARTITIONS = ("mf_bank", "mf_seq")
BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOPS = re.compile(r"^(DFF|SDF|DHL|DLL)")


class Failures:
    def __init__(self, level):
        self.level = level
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"FAIL {self.level}: {text}")


# LEF: sizes, class and pin directions of the masters
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "pins": {}, "obstructions": {}}
                    layer = None
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin:
                    masters[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "LAYER" and pin is None:
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    masters[name]["obstructions"].setdefault(layer, []).append(
                        tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF: statements of the sections that the check needs
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "stripes": [], "rows": []}
    section = None
    statement = []
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    values = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = tuple(values[:4])
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4])))
                    design["row_step"] = int(words[words.index("STEP") + 1])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            try:
                store_statement(design, section, statement)
            except (ValueError, IndexError) as error:
                raise SystemExit(f"{path}:{number}: cannot read {section} statement: {error}")
            statement = []
    if "die" not in design or "dbu" not in design:
        raise SystemExit(f"{path}: no DIEAREA or UNITS")
    return design


def store_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                index = words.index(status)
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], status)
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS":
        name = words[1]
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                place = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][name] = {"layers": layers, "place": place,
                                "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None}
    elif section == "NETS":
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = members
    elif section == "SPECIALNETS":
        net = words[1]
        starts = [i for i, w in enumerate(words) if w in ("ROUTED", "NEW", "FIXED", "COVER")]
        for begin, end in zip(starts, starts[1:] + [len(words)]):
            segment = words[begin:end]
            layer, width = segment[1], int(segment[2])
            points = []
            for index, word in enumerate(segment):
                if word == "(":
                    points.append(segment[index + 1:index + 3])
            if len(points) < 2 or "STRIPE" not in segment:
                continue
            x0, y0 = int(points[0][0]), int(points[0][1])
            x1 = x0 if points[1][0] == "*" else int(points[1][0])
            y1 = y0 if points[1][1] == "*" else int(points[1][1])
            design["stripes"].append((net, layer, width, (x0, y0, x1, y1)))
    elif section == "BLOCKAGES":
        kind = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        values = [int(w) for w in words[words.index("RECT") + 1:] if re.fullmatch(r"-?\d+", w)]
        design["blockages"].append({"kind": kind, "layer": layer, "soft": "SOFT" in words,
                                    "rect": tuple(values[:4])})


def config_values(path):
    values = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    return values


def oriented_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edges(master, orient):
    """Sides of the placed outline that carry the master's signal pins."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if x0 <= 0.05:
                sides.add("west")
            elif x1 >= width - 0.05:
                sides.add("east")
            elif y0 <= 0.05:
                sides.add("south")
            elif y1 >= height - 0.05:
                sides.add("north")
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    placed = set()
    for side in sides:
        if orient in ("FN", "S"):
            side = flip_x.get(side, side)
        if orient in ("FS", "S"):
            side = flip_y.get(side, side)
        placed.add(side)
    return placed


def pins_on_side(master, orient, wanted):
    """Signal pins of the master that lie on the placed outline's side."""
    names = set()
    for name, pin in master["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if wanted in pin_edges({"size": master["size"], "pins": {name: pin}}, orient):
            names.add(name)
    return names


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_of(point, die, tolerance):
    x, y = point
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    return None


def check_level(level, def_path, config_path, build):
    failures = Failures(level)
    target = TARGETS[level]
    if not os.path.exists(def_path):
        failures.add(f"no placed design at {def_path}")
        return failures
    config = config_values(config_path)
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name) for name in ("fakeram7_64x256.lef", "fakeregfile_128x64.lef")]
    lefs += sorted(glob.glob(os.path.join(build, "*", "abstract", "*.lef")))
    lefs += sorted(glob.glob(os.path.join(build, "*", "views", "*.lef")))
    lefs += sorted(glob.glob(os.path.join(ROOT, "views", "*", "*.lef")))
    masters = read_lefs(lefs)
    design = read_def(def_path)
    dbu = design["dbu"]
    die = tuple(v / dbu for v in design["die"])

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    plan_width, plan_height = target["outline"]
    if abs(width - plan_width) > OUTLINE_TOLERANCE_UM or abs(height - plan_height) > OUTLINE_TOLERANCE_UM:
        failures.add(f"outline {width:.3f} x {height:.3f} um, planned {plan_width} x {plan_height}")

    core = [float(v) for v in config.get("CORE_AREA", "").split()]
    if len(core) != 4:
        failures.add("config.mk gives no CORE_AREA")
        return failures
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Placement grid of the rows
    if len(design["rows"]) < 2:
        failures.add("the design has no rows")
        return failures
    row_ys = sorted({y for _, _, y in design["rows"]})
    row_height = (row_ys[1] - row_ys[0]) / dbu
    site = design["row_step"] / dbu

    cell_area = macro_area = 0.0
    macros = []
    unknown = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        if component["place"] is None:
            failures.add(f"{name} is not placed")
            continue
        x, y, orient, status = component["place"]
        box = oriented_box(x / dbu, y / dbu, orient, master["size"])
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
            macros.append((name, component["master"], orient, status, box))
        else:
            cell_area += area
    for master in sorted(unknown):
        failures.add(f"master {master} has no LEF view")

    # Utilization: cells, taps and macros over the core
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"{level}: outline {width:.3f} x {height:.3f} um, utilization {utilization:.1f}%, "
          f"{len(macros)} macros, {len(design['components'])} instances")
    if target["utilization"] is not None and abs(utilization - target["utilization"]) > UTILIZATION_BAND:
        failures.add(f"utilization {utilization:.1f}%, planned {target['utilization']}% "
                     f"within {UTILIZATION_BAND} points")

    # Macros: inside the core, on the row grid, apart, pins facing free room
    for index, (name, master_name, orient, status, box) in enumerate(macros):
        if status not in ("FIXED", "FIRM"):
            failures.add(f"macro {name} is {status}, not fixed")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            failures.add(f"macro {name} leaves the core")
        for axis, origin, pitch in ((0, core[0], site), (1, core[1], row_height)):
            steps = (box[axis] - origin) / pitch
            if abs(steps - round(steps)) > 1e-3:
                failures.add(f"macro {name} is off the placement grid")
        for other_name, _, _, _, other_box in macros[index + 1:]:
            if overlaps(box, other_box):
                failures.add(f"macros {name} and {other_name} overlap")
        sides = pin_edges(masters[master_name], orient)
        if not sides:
            failures.add(f"macro {name}: no signal pin on its outline")
        for side in sorted(sides):
            front = {
                "west": (box[0] - PIN_FRONT_UM, box[1], box[0], box[3]),
                "east": (box[2], box[1], box[2] + PIN_FRONT_UM, box[3]),
                "south": (box[0], box[1] - PIN_FRONT_UM, box[2], box[1]),
                "north": (box[0], box[3], box[2], box[3] + PIN_FRONT_UM),
            }[side]
            blocked = front[0] < core[0] - 1e-3 or front[1] < core[1] - 1e-3 \
                or front[2] > core[2] + 1e-3 or front[3] > core[3] + 1e-3
            # A block may face the die edge where the level's own ports of
            # the same names leave, as the output stream does at the top
            if blocked:
                edge_ports = {n for n, p in design["pins"].items() if p["place"] and
                              edge_of((p["place"][0] / dbu, p["place"][1] / dbu), die, 0.2) == side}
                if pins_on_side(masters[master_name], orient, side) <= edge_ports:
                    blocked = False
            for other_name, _, _, _, other_box in macros:
                if other_name != name and overlaps(front, other_box):
                    blocked = True
            if blocked:
                failures.add(f"macro {name} ({orient}) has pins on its {side} edge against a macro or the core edge")

    # Keep-out around a black box and no routing below its layer over it
    if "keep_out" in target:
        box_master, distance, lowest = target["keep_out"]
        boxes = [m for m in macros if m[1] == box_master]
        if len(boxes) != 1:
            failures.add(f"expected one {box_master}, found {len(boxes)}")
        for name, _, _, _, box in boxes:
            ring = (box[0] - distance, box[1] - distance, box[2] + distance, box[3] + distance)
            for other, component in design["components"].items():
                master = masters.get(component["master"])
                if other == name or master is None or component["place"] is None:
                    continue
                x, y, orient, _ = component["place"]
                if overlaps(ring, oriented_box(x / dbu, y / dbu, orient, master["size"])):
                    failures.add(f"{other} lies within {distance} um of {name}")
            # The box's own obstructions count, as do routing blockages over it
            covered = set()
            master = masters[box_master]
            width_um, height_um = master["size"]
            for layer, rects in master["obstructions"].items():
                area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
                if area >= 0.95 * width_um * height_um:
                    covered.add(layer)
            for blockage in design["blockages"]:
                rect = [v / dbu for v in blockage["rect"]]
                if blockage["kind"] == "LAYER" and rect[0] <= box[0] + 1e-3 and rect[1] <= box[1] + 1e-3 \
                        and rect[2] >= box[2] - 1e-3 and rect[3] >= box[3] - 1e-3:
                    covered.add(blockage["layer"])
            for layer in LAYER_ORDER[:LAYER_ORDER.index(lowest)]:
                if layer not in covered:
                    failures.add(f"nothing bars routing on {layer} over {name}")
            for net, layer, width_dbu, points in design["stripes"]:
                x0, y0, x1, y1 = (v / dbu for v in points)
                half = width_dbu / dbu / 2
                shape = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half) \
                    if y0 == y1 or x0 == x1 else (x0, y0, x1, y1)
                if LAYER_ORDER.index(layer) < LAYER_ORDER.index(lowest) and overlaps(shape, box):
                    failures.add(f"supply {net} runs on {layer} over {name}")
                    break

    # Pins on their edges
    tolerance = 0.2
    for name, pin in sorted(design["pins"].items()):
        if pin["place"] is None:
            failures.add(f"pin {name} is not placed")
            continue
        point = (pin["place"][0] / dbu, pin["place"][1] / dbu)
        side = edge_of(point, die, tolerance)
        for pattern, wanted, span in target["edges"]:
            if fnmatch.fnmatchcase(name, pattern):
                break
        else:
            continue
        if name in ("VDD", "VSS", "VDD_SNS"):
            continue
        if side != wanted:
            failures.add(f"pin {name} is on the {side} edge, not the {wanted}")
        elif span:
            along = point[0] if wanted in ("south", "north") else point[1]
            low = die[0] if wanted in ("south", "north") else die[1]
            length = width if wanted in ("south", "north") else height
            if not span[0] - 1e-6 <= (along - low) / length <= span[1] + 1e-6:
                failures.add(f"pin {name} lies outside {span[0]:.2f} to {span[1]:.2f} of the {wanted} edge")
        for layer in pin["layers"]:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(target["layers"][1]):
                failures.add(f"pin {name} is on {layer}, above {target['layers'][1]}")

    # Routing layers of the flow and of the grid
    low, high = target["layers"]
    if config.get("MIN_ROUTING_LAYER") != low or config.get("MAX_ROUTING_LAYER") != high:
        failures.add(f"flow routes {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, "
                     f"planned {low} to {high}")
    for net, layer, _, _ in design["stripes"]:
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(target["supply_layer"]):
            failures.add(f"supply {net} has a stripe on {layer}, above {target['supply_layer']}")
            break

    # Supply stripes that map onto themselves when the level is mirrored about x
    if target["mirrored"]:
        top_layer = target["supply_layer"]
        lines = {(net, round(points[1] / dbu, 3)) for net, layer, _, points in design["stripes"]
                 if layer == top_layer and points[1] == points[3]}
        mirrored = {(net, round(die[3] + die[1] - y, 3)) for net, y in lines}
        if not lines or lines != mirrored:
            failures.add(f"{top_layer} supply stripes do not map onto themselves under a mirror about x")

    check_chains(level, target, config, design, masters, failures)
    return failures


def check_chains(level, target, config, design, masters, failures):
    plan = config.get("SCAN_CHAINS", "").split()
    wanted = [(int(plan[i]), plan[i + 1]) for i in range(0, len(plan) - 1, 2)]
    if wanted != target["chains"]:
        failures.add(f"SCAN_CHAINS is '{' '.join(plan)}', planned {target['chains']}")

    # Connectivity
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net
    ports = {name: pin for name, pin in design["pins"].items()}

    def master_of(inst):
        return design["components"][inst]["master"]

    def is_output(inst, pin):
        master = masters.get(master_of(inst))
        return master is not None and master["pins"].get(pin, {}).get("direction") == "OUTPUT"

    def loads(net):
        return [(i, p) for i, p in design["nets"].get(net, []) if i != "PIN" and not is_output(i, p)]

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if ports.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif is_output(inst, pin):
                return (inst, pin)
        return None

    def next_stage(net, depth=0):
        """Scan inputs and scan output ports reached from a net through buffers."""
        reached = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    reached.append(("PIN", pin))
                continue
            master = master_of(inst)
            if pin == "SI" and master.startswith("SDFH"):
                reached.append((inst, pin))
            elif master in PARTITIONS and pin.startswith("scan_in["):
                reached.append((inst, pin))
            elif BUFFERS.match(master) and not is_output(inst, pin) and depth < 32:
                out = [p for p in masters[master]["pins"] if masters[master]["pins"][p]["direction"] == "OUTPUT"]
                if out and (inst, out[0]) in net_of:
                    reached += next_stage(net_of[(inst, out[0])], depth + 1)
        return reached

    clock_ports = {clock for _, clock in target["chains"]}

    def clock_of(net, depth=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen or depth > 16:
            return set()
        seen.add(net)
        source = driver(net)
        if source is None:
            return set()
        inst, pin = source
        if inst == "PIN":
            return {pin} & clock_ports
        master = master_of(inst)
        if FLOPS.match(master):
            return set()
        found = set()
        for input_pin, info in masters[master]["pins"].items():
            if info["direction"] != "INPUT" or info["use"] in ("POWER", "GROUND"):
                continue
            if master.startswith("ICG") and input_pin != "CLK":
                continue
            if (inst, input_pin) in net_of:
                found |= clock_of(net_of[(inst, input_pin)], depth + 1, seen)
        return found

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    visited = set()
    for index, clock in target["chains"]:
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            failures.add(f"scan_in[{index}] drives nothing")
            continue
        chain = []
        through = []
        net = start
        ended = False
        while True:
            reached = next_stage(net)
            if len(reached) != 1:
                failures.add(f"chain {index} branches or stops after {len(chain)} flops: {reached[:3]}")
                break
            inst, pin = reached[0]
            if inst == "PIN":
                ended = pin == f"scan_out[{index}]"
                if not ended:
                    failures.add(f"chain {index} ends at {pin}")
                break
            # A partition's own chain, from its scan input to the scan
            # output of the same index, and on at the top
            if master_of(inst) in PARTITIONS:
                last = chain[-1].replace("\\", "") if chain else ""
                if re.search(r"(^|\.)stage1(\[\d+\])?(\$|$)", last):
                    failures.add(f"chain {index} enters {inst} from the synchronizer stage {last}")
                inner = pin.replace("scan_in", "scan_out")
                through.append(f"{inst} {pin}")
                net = net_of.get((inst, inner))
                if net is None:
                    failures.add(f"chain {index}: {inst} drives nothing from {inner}")
                    break
                continue
            if inst in visited:
                failures.add(f"chain {index} meets {inst} twice")
                break
            visited.add(inst)
            chain.append(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                failures.add(f"chain {index}: {inst} drives nothing from QN")
                break
        if not chain:
            if not through:
                failures.add(f"chain {index} holds no flops")
            continue
        clocks = set()
        for inst in chain:
            clocks |= clock_of(net_of.get((inst, "CLK")))
        if clocks != {clock}:
            failures.add(f"chain {index} holds flops of {sorted(clocks)}, planned {clock} alone")
        last = chain[-1].replace("\\", "")
        if not through and re.search(r"(^|\.)stage1(\[\d+\])?(\$|$)", last):
            failures.add(f"chain {index} ends on the synchronizer stage {last}")
        behind = f", then {', '.join(through)}" if through else ""
        print(f"{level}: chain {index} on {clock}: {len(chain)} flops{behind}{'' if ended else ', open'}")
    missing = scan_flops - visited
    if missing:
        failures.add(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+", choices=sorted(TARGETS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder")
    parser.add_argument("--def", dest="def_path", help="placed DEF in place of the level's own")
    parser.add_argument("--config", help="flow configuration in place of the level's own")
    args = parser.parse_args()
    failed = 0
    for level in args.levels:
        def_path = args.def_path or os.path.join(args.build, level, "place", f"{level}.def")
        config_path = args.config or os.path.join(ROOT, "flow", level, "config.mk")
        failures = check_level(level, def_path, config_path, os.path.abspath(args.build))
        print(f"{level}: {'PASS' if not failures.items else 'FAIL'} ({len(failures.items)} failures)")
        failed += bool(failures.items)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
