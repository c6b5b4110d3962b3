#!/usr/bin/env python3
"""Check the merged GDS of the top before it is handed off"""

import argparse
import struct
import sys

import klayout.db as db

STRNAME = 0x06


def structure_names(path):
    """Names of every structure definition in the stream, in file order"""
    names = []
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if len(header) < 4:
                break
            length, record = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if record >> 8 == STRNAME:
                names.append(body.rstrip(b"\0").decode("ascii"))
    return names


def is_empty(layout, cell):
    return cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--abstract", nargs="+", required=True,
                        help="cells that the chip fills, which must be referenced and empty")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = [f"GDS check of {args.gds}"]

    # Definitions, counted in the stream itself, since a reader merges
    # structures of the same name
    definitions = {}
    for name in structure_names(args.gds):
        definitions[name] = definitions.get(name, 0) + 1
    lines.append(f"structure definitions: {sum(definitions.values())}, names: {len(definitions)}")
    for name, count in sorted(definitions.items()):
        if count > 1:
            failures.append(f"cell {name} is defined {count} times")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"top cells: {' '.join(tops)}")
    if tops != [args.top]:
        failures.append(f"top cells are {tops}, expected exactly {args.top}")
    top = layout.cell(args.top)
    if top is None:
        failures.append(f"no cell {args.top}")
        referenced = []
    else:
        referenced = [layout.cell(index) for index in top.called_cells()]

    # Partitions
    for name in args.partitions:
        cell = layout.cell(name)
        count = definitions.get(name, 0)
        if cell is None or count != 1:
            failures.append(f"partition {name} is defined {count} times, expected once")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        instances = sum(1 for _ in top.each_inst() if _.cell.name == name) if top else 0
        lines.append(f"partition {name}: {shapes} shapes, {cell.child_cells()} child cells, "
                     f"{instances} instances in {args.top}")
        if is_empty(layout, cell):
            failures.append(f"partition {name} is empty")
        if cell not in referenced:
            failures.append(f"partition {name} is not placed in {args.top}")

    # Empty cells
    empty = sorted(cell.name for cell in referenced if is_empty(layout, cell))
    lines.append(f"empty referenced cells: {' '.join(empty) if empty else 'none'}")
    undefined = sorted(cell.name for cell in referenced if cell.name not in definitions)
    lines.append(f"referenced cells without a definition: {' '.join(undefined) if undefined else 'none'}")
    for name in empty:
        if name not in args.abstract:
            failures.append(f"cell {name} is referenced and empty")
    for name in args.abstract:
        if name not in empty:
            failures.append(f"cell {name} should be referenced and empty")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("GDS CHECK " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
