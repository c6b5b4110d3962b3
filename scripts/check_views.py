#!/usr/bin/env python3
"""Check the hand-off views of Culiacan-MF and the top's supply pins"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib


def read_text(path, limit=None):
    with open(path, "r", errors="replace") as stream:
        return stream.read(limit) if limit else stream.read()


# Names inside each kind of view

def lef_macros(path):
    return re.findall(r"^\s*MACRO\s+(\S+)", read_text(path), re.M)


def lef_name(path, name):
    macros = lef_macros(path)
    if macros != [name]:
        return f"macros {macros}, expected exactly {name}"
    text = read_text(path)
    if not re.search(rf"^\s*END\s+{re.escape(name)}\s*$", text, re.M):
        return f"macro {name} has no END line"
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+", text, re.M):
        return f"macro {name} has no SIZE"
    return None


def liberty_name(path, library, cell):
    text = read_text(path)
    found = re.findall(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if found != [library]:
        return f"library {found}, expected {library}"
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if cells != [cell]:
        return f"cells {cells}, expected exactly {cell}"
    return None


def verilog_ports(text, module):
    match = re.search(rf"^\s*module\s+{re.escape(module)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        return None
    return [name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()]


def netlist_name(path, name):
    ports = verilog_ports(read_text(path), name)
    if ports is None:
        return f"no module {name}"
    if "scan_en" not in ports:
        return f"module {name} has no scan_en port"
    return None


def spef_name(path, name):
    found = re.findall(r'^\*DESIGN\s+"([^"]*)"', read_text(path, 4096), re.M)
    if found != [name]:
        return f"design {found}, expected {name}"
    return None


def sdc_patterns(text):
    patterns = []
    for argument in re.findall(r"get_ports\s+(\{[^}]*\}|\S+)", text):
        argument = argument.strip("{}[]")
        patterns.extend(word for word in argument.split() if not word.startswith("-"))
    return patterns


def sdc_name(path, name, netlist):
    text = read_text(path)
    if "create_clock" not in text:
        return "no create_clock"
    if not os.path.isfile(netlist):
        return f"its ports cannot be checked without {netlist}"
    ports = verilog_ports(read_text(netlist), name) or []
    patterns = sdc_patterns(text)
    if not patterns:
        return "names no port"
    unmatched = [pattern for pattern in patterns if not fnmatch.filter(ports, pattern)]
    if unmatched:
        return f"patterns that match no port of {name}: {' '.join(sorted(set(unmatched)))}"
    return None


def gds_name(path, name):
    try:
        import klayout.db as db
    except ImportError:
        return "the klayout module is not available to read it"
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        return f"top cells {tops}, expected {name}"
    return None


def spare_map_name(path, netlist):
    """Every cell of a spare map is an instance of the level's netlist."""
    names = [line.split()[1] for line in read_text(path).splitlines()
             if line.strip() and not line.startswith("#")]
    if not names:
        return "lists no spare cell"
    instances = set(re.findall(r"^\s*\S+\s+\\?(\S+)\s*\(", read_text(netlist), re.MULTILINE))
    missing = [name for name in names if name not in instances]
    if missing:
        return f"{len(missing)} cells not in {netlist}, such as {missing[0]}"
    return None


def expected_views(args):
    views = [(f"gds/{args.top}.gds", gds_name, (args.top,))]
    levels = args.partitions + [args.top]
    for level in levels + [args.sensor]:
        views.append((f"lef/{level}.lef", lef_name, (level,)))
    for level in levels:
        for corner in args.corners:
            views.append((f"lib/{level}_{corner}.lib", liberty_name, (f"{level}_{corner}", level)))
    for corner in args.sensor_corners:
        views.append((f"lib/{args.sensor}_{corner}.lib", liberty_name, (f"{args.sensor}_{corner}", args.sensor)))
    for level in levels:
        views.append((f"netlist/{level}.v", netlist_name, (level,)))
        views.append((f"spef/{level}.spef", spef_name, (level,)))
        for corner in args.corners:
            views.append((f"spef/{level}_{corner}.spef", spef_name, (level,)))
        for mode in args.modes:
            views.append((f"sdc/{level}_{mode}.sdc", sdc_name,
                          (level, os.path.join(args.folder, "netlist", f"{level}.v"))))
        views.append((f"spares/{level}_spares.txt", spare_map_name,
                      (os.path.join(args.folder, "netlist", f"{level}.v"),)))
    return views


def check_views(args):
    failures = 0
    for relative, check, names in expected_views(args):
        path = os.path.join(args.folder, relative)
        if not os.path.exists(path):
            print(f"FAIL missing {path}")
            failures += 1
            continue
        size = os.path.getsize(path)
        if size == 0:
            print(f"FAIL empty {path}")
            failures += 1
            continue
        problem = check(path, *names)
        if problem:
            print(f"FAIL {path}: {problem}")
            failures += 1
        else:
            print(f"ok   {relative:40s} {size:>11d} bytes  {names[0]}")
    print(f"VIEWS {'FAIL' if failures else 'PASS'}: {failures} problems in {args.folder}")
    return 1 if failures else 0


# Supply pins of the top against the bump feed points

def lef_pin_shapes(path, layer):
    shapes = {}
    pin = None
    current_layer = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            current_layer = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            current_layer = words[1]
        elif pin and words[0] == "RECT" and current_layer == layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            shapes.setdefault(pin, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


def check_supply_pins(args):
    with open(args.bumps, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    shapes = lef_pin_shapes(args.lef, args.layer)
    failures = 0
    if lef_macros(args.lef) != [args.top]:
        print(f"FAIL {args.lef} holds macros {lef_macros(args.lef)}, expected {args.top}")
        failures += 1
    print(f"supply pins of {args.lef} on {args.layer} against the bumps of {args.bumps}")
    for net, points in sorted(sources.items()):
        pins = shapes.get(net, [])
        outside = []
        for layer, x, y in points:
            inside = layer == args.layer and any(
                x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3 for x0, y0, x1, y1 in pins)
            if not inside:
                outside.append((x, y))
        print(f"{net:8s} {len(pins):4d} pin shapes, {len(points):4d} bump feed points, {len(outside)} off the pins")
        if not pins:
            print(f"FAIL {net} has no pin shape on {args.layer}")
            failures += 1
        for x, y in outside[:10]:
            print(f"FAIL {net} bump feed point ({x:.3f}, {y:.3f}) lies on no {net} pin")
        failures += len(outside)
    print(f"SUPPLY PINS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    views = commands.add_parser("views", help="every view exists, is not empty and names its level")
    views.add_argument("folder")
    views.add_argument("--top", required=True)
    views.add_argument("--partitions", nargs="+", required=True)
    views.add_argument("--corners", nargs="+", required=True)
    views.add_argument("--modes", nargs="+", required=True)
    views.add_argument("--sensor", default="mf_sensor")
    views.add_argument("--sensor-corners", nargs="+", default=["ss", "tt", "ff"])

    pins = commands.add_parser("supply-pins", help="the top's supply pins cover every bump feed point")
    pins.add_argument("lef")
    pins.add_argument("--top", required=True)
    pins.add_argument("--bumps", required=True)
    pins.add_argument("--layer", required=True)

    args = parser.parse_args()
    if args.command == "views":
        return check_views(args)
    return check_supply_pins(args)


if __name__ == "__main__":
    sys.exit(main())
