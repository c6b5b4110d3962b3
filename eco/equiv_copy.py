#!/usr/bin/env python3
"""Copies of two netlists of one top for an equivalence check after layout.

Scan is stitched by the layout flow, so the outputs that it drives leave
both copies, and each listed pin of a block instance gets, in the copy of
the laid-out netlist, the connection that it has in the synthesized one.
The partitions read their scan inputs only with scan_en high, which the
check holds low, so this changes nothing that the check compares.
"""

import argparse
import re
import sys


def fail(text):
    sys.exit(f"FAIL equivalence copy: {text}")


def drop_outputs(text, ports, path):
    header = re.search(r"module\s+\S+\s*\(([^;]*)\)\s*;", text)
    if not header:
        fail(f"no module header in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            fail(f"output {port} not found once in the header of {path}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            fail(f"output {port} not declared once in {path}")
    return text


def instance_pin(text, instance, pin, path):
    block = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\((.*?)\);", text, re.M | re.S)
    if not block:
        fail(f"no instance {instance} in {path}")
    connection = re.search(rf"\.{re.escape(pin)}\s*\(", block.group(1))
    if not connection:
        fail(f"{instance} has no pin {pin} in {path}")
    start = block.start(1) + connection.end()
    depth = 1
    end = start
    while depth:
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        end += 1
    return start, end - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--drop-outputs", nargs="*", default=[])
    parser.add_argument("--box-pins", nargs="*", default=[], help="INSTANCE/PIN to connect as in the golden")
    parser.add_argument("--out-golden", required=True)
    parser.add_argument("--out-candidate", required=True)
    args = parser.parse_args()

    golden = drop_outputs(open(args.golden).read(), args.drop_outputs, args.golden)
    candidate = drop_outputs(open(args.candidate).read(), args.drop_outputs, args.candidate)
    for item in args.box_pins:
        instance, pin = item.rsplit("/", 1)
        start, end = instance_pin(golden, instance, pin, args.golden)
        wanted = golden[start:end]
        start, end = instance_pin(candidate, instance, pin, args.candidate)
        print(f"{instance}/{pin}: {' '.join(candidate[start:end].split())} -> {' '.join(wanted.split())}")
        candidate = candidate[:start] + wanted + candidate[end:]
    open(args.out_golden, "w").write(golden)
    open(args.out_candidate, "w").write(candidate)
    return 0


if __name__ == "__main__":
    sys.exit(main())
