#!/usr/bin/env python3
"""Wiring edits of a metal-only ECO, on DEF files as OpenROAD writes them.

scratch: from the connected DEF, strips the wire of every net that is routed
anew and cuts, from a net that keeps its wire, the branch to each pin that it
lost. The result is the start of the routing session.

splice: puts the wire of the routing session back into the connected DEF: a
net routed anew takes its new wire, and a net that keeps its wire gets the
branches routed for its new pins added to the wire that it kept.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^    - (\S+) (.*?) ;\n", re.M | re.S)
ELEMENT = re.compile(r"(?:\+ ROUTED|NEW) ")


def fail(text):
    sys.exit(f"FAIL eco wiring: {text}")


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def statements(text):
    start, end = nets_section(text)
    found = {}
    for match in STATEMENT.finditer(text, start, end):
        found[match.group(1).replace("\\", "")] = match
    return found


def split_routing(body):
    """Header of a net statement and its wiring elements."""
    at = body.find("+ ROUTED ")
    if at < 0:
        return body.rstrip(), []
    header, wiring = body[:at].rstrip(), body[at:]
    parts = ELEMENT.split(wiring)
    if parts[0].strip():
        fail(f"wiring that does not start with ROUTED: {wiring[:60]}")
    return header, [part.strip() for part in parts[1:]]


def join_routing(header, elements):
    if not elements:
        return header
    lines = [f"{header}\n      + ROUTED {elements[0]}"] + [f"      NEW {element}" for element in elements[1:]]
    return "\n".join(lines)


def via_layers(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        fail(f"via {name} of unknown layers")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def shape(element):
    """(kind, layers, points) of one wiring element."""
    tokens = element.replace("TAPER ", "").split()
    layer = tokens[0]
    points = []
    last = None
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", element.split("RECT")[0]):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    via = re.search(r"\) (VIA\S+)", element)
    if via:
        return "via", via_layers(via.group(1)), points
    if "RECT" in element:
        return "patch", (layer,), points[:1]
    if len(points) == 2:
        return "wire", (layer,), points
    if len(points) == 1:
        return "patch", (layer,), points
    fail(f"wiring element not understood: {element}")


def on_wire(point, wire):
    (x1, y1), (x2, y2) = wire
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 == x or y1 == y2 == y)


def touch(one, other):
    """Layers on which two elements meet."""
    shared = set(one[1]) & set(other[1])
    if not shared:
        return set()
    kinds = (one[0], other[0])
    if kinds == ("wire", "wire"):
        hit = any(on_wire(point, other[2]) for point in one[2]) or any(on_wire(point, one[2]) for point in other[2])
    elif one[0] == "wire":
        hit = on_wire(other[2][0], one[2])
    elif other[0] == "wire":
        hit = on_wire(one[2][0], other[2])
    else:
        hit = one[2][0] == other[2][0]
    return shared if hit else set()


def cut_branch(elements, box, pin_layer="M1"):
    """Elements left once the branch into the pin box is cut."""
    shapes = [shape(element) for element in elements]
    x1, y1, x2, y2 = box

    def in_box(item):
        if pin_layer not in item[1]:
            return False
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x, y in item[2])

    meets = {index: {} for index in range(len(shapes))}
    for index, one in enumerate(shapes):
        for other_index in range(index + 1, len(shapes)):
            for layer in touch(one, shapes[other_index]):
                meets[index].setdefault(layer, set()).add(other_index)
                meets[other_index].setdefault(layer, set()).add(index)

    gone = {index for index, item in enumerate(shapes) if in_box(item)}
    if not gone:
        fail(f"no wire reaches the pin at {box}")
    changed = True
    while changed:
        changed = False
        for index, item in enumerate(shapes):
            if index in gone:
                continue
            lost = {layer for layer, others in meets[index].items() if others & gone}
            if not lost:
                continue
            left = {layer: others - gone for layer, others in meets[index].items()}
            if item[0] == "via":
                # A via whose side lost all that met it there goes too
                dead = any(not left.get(layer) for layer in lost)
            else:
                dead = sum(len(others) for others in left.values()) <= 1
            if dead:
                gone.add(index)
                changed = True
    return [element for index, element in enumerate(elements) if index not in gone], [elements[index] for index in sorted(gone)]


def read_plan(path):
    plan = {"full": set(), "cut": {}, "branch": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "full":
                plan["full"].add(words[1].strip("{}").replace("\\", ""))
            elif words[0] == "cut":
                name = words[1].strip("{}").replace("\\", "")
                box = tuple(int(value) for value in words[-4:])
                plan["cut"].setdefault(name, []).append(box)
            elif words[0] == "branch":
                plan["branch"][words[1].strip("{}").replace("\\", "")] = line
            else:
                fail(f"unknown plan line: {line.strip()}")
    return plan


def rewrite(text, changes):
    """Replaces whole net statements: changes maps a net to its new body."""
    found = statements(text)
    pieces = []
    last = 0
    for name, match in sorted(((name, found[name]) for name in changes), key=lambda item: item[1].start()):
        pieces.append(text[last:match.start()])
        pieces.append(f"    - {match.group(1)} {changes[name]} ;\n")
        last = match.end()
    pieces.append(text[last:])
    return "".join(pieces)


def scratch(args):
    text = open(args.connected).read()
    plan = read_plan(args.plan)
    found = statements(text)
    changes = {}
    report = open(args.report, "w")
    for name in sorted(plan["full"]):
        if name not in found:
            fail(f"net {name} is not in {args.connected}")
        header, elements = split_routing(found[name].group(2))
        changes[name] = header
        report.write(f"routed anew: {name}, {len(elements)} elements stripped\n")
    for name, boxes in sorted(plan["cut"].items()):
        header, elements = split_routing(found[name].group(2))
        for box in boxes:
            elements, removed = cut_branch(elements, box)
            for element in removed:
                layers = shape(element)[1]
                if set(layers) & set(args.held):
                    fail(f"cutting the branch of {name} would take {element} off a held layer")
            report.write(f"cut: {name}, {len(removed)} elements into the pin at {box}\n")
            for element in removed:
                report.write(f"  {element}\n")
        changes[name] = join_routing(header, elements)
    open(args.out, "w").write(rewrite(text, changes))


def splice(args):
    text = open(args.connected).read()
    plan = read_plan(args.plan)
    routed = statements(open(args.routed).read())
    found = statements(text)
    changes = {}
    report = open(args.report, "w")
    for name in sorted(plan["full"]):
        if name not in routed:
            fail(f"net {name} is not in the routed scratch layout")
        _, elements = split_routing(routed[name].group(2))
        if not elements:
            fail(f"net {name} was not routed")
        header, _ = split_routing(found[name].group(2))
        changes[name] = join_routing(header, elements)
        report.write(f"routed anew: {name}, {len(elements)} elements\n")
    kept = dict(statements(open(args.scratch).read()))
    for name in sorted(set(plan["cut"]) | set(plan["branch"])):
        header, _ = split_routing(found[name].group(2))
        _, elements = split_routing(kept[name].group(2))
        if name in plan["branch"]:
            branch = f"{args.prefix}{name}"
            if branch not in routed:
                fail(f"branch {branch} was not routed")
            _, added = split_routing(routed[branch].group(2))
            if not added:
                fail(f"branch {branch} has no wire")
            for element in added:
                if set(shape(element)[1]) & set(args.held):
                    fail(f"branch {branch} has wire on a held layer: {element}")
            elements = elements + added
            report.write(f"branch: {name}, {len(added)} elements added\n")
        changes[name] = join_routing(header, elements)
    for name in sorted(plan["full"]):
        _, elements = split_routing(routed[name].group(2))
        for element in elements:
            if set(shape(element)[1]) & set(args.held):
                fail(f"net {name} has wire on a held layer: {element}")
    open(args.out, "w").write(rewrite(text, changes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("scratch", "splice"))
    parser.add_argument("--connected", required=True, help="DEF after the connectivity edits")
    parser.add_argument("--plan", required=True, help="nets routed anew, cut and branched")
    parser.add_argument("--scratch", help="the start of the routing session (splice)")
    parser.add_argument("--routed", help="DEF of the routing session (splice)")
    parser.add_argument("--held", nargs="+", default=["M5", "M6", "M7", "M8", "M9"])
    parser.add_argument("--prefix", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    scratch(args) if args.step == "scratch" else splice(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
