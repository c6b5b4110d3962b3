#!/usr/bin/env python3
"""Masks that an ECO changed: a per-layer comparison of two GDS files.

Every cell of both files is compared by name: its own shapes on each layer
(by XOR of the layer's region) and its instances (child and placement). A
via is an instance of a via cell, so a via that is new or gone changes each
layer of that cell. A layer is changed where any shape or via differs on it. The names of the
layers come from the platform's layer properties file. The script fails if
a cell or an instance differs, or if a layer in --held differs, and writes
the table of layers with their differences.
"""

import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    return names


def instances(cell, layout):
    found = collections.Counter()
    for instance in cell.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--was", required=True, help="GDS of the released layout")
    parser.add_argument("--now", required=True, help="GDS after the ECO")
    parser.add_argument("--layers", required=True, help="the platform's layer properties (.lyp)")
    parser.add_argument("--held", nargs="*", default=[], help="layer names (as M5 or V4) that must not change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    was, now = db.Layout(), db.Layout()
    was.read(args.was)
    now.read(args.now)
    faults = []
    if was.dbu != now.dbu:
        faults.append(f"database units differ: {was.dbu} and {now.dbu}")

    was_cells = {cell.name: cell for cell in was.each_cell()}
    now_cells = {cell.name: cell for cell in now.each_cell()}
    for name in sorted(was_cells.keys() ^ now_cells.keys()):
        faults.append(f"cell {name} is only in {'the release' if name in was_cells else 'the ECO'}")

    keys = sorted({(info.layer, info.datatype) for layout in (was, now) for info in layout.layer_infos()})
    def via_layers(cell, layout):
        """Layers of a via cell: one with shapes on metal and cut layers only."""
        if cell.child_cells():
            return None
        found = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
        short = {names.get(key, "").split(" ")[0] for key in found}
        return found if found and all(re.match(r"^(M|V)\d$", name) for name in short) else None

    changed = collections.defaultdict(lambda: [0, 0, 0.0, set()])
    for name in sorted(was_cells.keys() & now_cells.keys()):
        old_instances, new_instances = instances(was_cells[name], was), instances(now_cells[name], now)
        for key in (old_instances - new_instances) + (new_instances - old_instances):
            child = key[0]
            cell = was_cells.get(child) or now_cells.get(child)
            layers = via_layers(cell, was if child in was_cells else now)
            if layers is None:
                faults.append(f"cell {name}: instances of {child} differ")
                continue
            count = abs(old_instances[key] - new_instances[key])
            for layer in layers:
                entry = changed[layer]
                entry[0 if old_instances[key] > new_instances[key] else 1] += count
                entry[3].add(f"{name} ({child})")
        for key in keys:
            was_index = was.find_layer(*key)
            now_index = now.find_layer(*key)
            old = db.Region(was_cells[name].shapes(was_index)) if was_index is not None else db.Region()
            new = db.Region(now_cells[name].shapes(now_index)) if now_index is not None else db.Region()
            gone = old - new
            added = new - old
            if gone.is_empty() and added.is_empty():
                continue
            entry = changed[key]
            entry[0] += gone.count()
            entry[1] += added.count()
            entry[2] += (gone.area() + added.area()) * was.dbu * was.dbu
            entry[3].add(name)

    rows = []
    held = set(args.held)
    for key in keys:
        name = names.get(key, "")
        short = name.split()[0] if name else f"{key[0]}/{key[1]}"
        if key in changed:
            gone, added, area, cells = changed[key]
            rows.append(f"{key[0]:4d}/{key[1]:<4d} {name:22s} changed: {gone} shapes gone, {added} new, "
                        f"{area:.3f} um2, in {', '.join(sorted(cells))}")
            if short in held:
                faults.append(f"held layer {name} ({key[0]}/{key[1]}) changed")
        else:
            rows.append(f"{key[0]:4d}/{key[1]:<4d} {name:22s} unchanged")
    with open(args.out, "w") as handle:
        handle.write(f"# {args.was} against {args.now}\n")
        handle.write("\n".join(rows) + "\n")
        for fault in faults:
            handle.write(f"FAIL {fault}\n")
    print("\n".join(row for row in rows if "changed:" in row))
    for fault in faults:
        print(f"FAIL gds layers: {fault}")
    print(f"{len(keys)} layers, {len(changed)} changed, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
