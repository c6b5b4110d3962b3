#!/usr/bin/env python3
"""Power breakdown tables of one level from the instance table of power_breakdown.tcl."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict

REPAIR = ("rebuffer", "load_slew", "split", "input", "output", "wire", "max_length", "max_cap", "remap")
RARE_LOAD = 0.05


def category(row):
    kind = row["kind"]
    name = row["instance"]
    if kind.startswith("clock_"):
        return "clock gate" if kind == "clock_gate" else "clock buffer"
    if kind in ("macro", "register", "fill"):
        return kind
    if kind == "gate":
        return "clock gate"
    if name.startswith("hold"):
        return "hold buffer"
    for prefix in REPAIR:
        if name.startswith(prefix):
            return f"repair {prefix}*"
    if name.startswith("eco"):
        return "ECO logic"
    return "combinational"


def module(name, depth):
    if "." not in name:
        return "(top)" if "$" in name else "(no hierarchy)"
    parts = name.split(".")[:-1][:depth]
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts))


def bus(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def vt(cell):
    match = re.search(r"_75t_(SL|L|R)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else None


def table(title, header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    lines += [rule, ""]
    print("\n".join(lines))


def mw(watts):
    return f"{watts * 1e3:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--limits", help="limits file with the [power] macro_mw settings")
    parser.add_argument("--report", help="sign-off report.json whose power_mw the total must match")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=REPORT",
                        help="a partition's sign-off report.json, whose power_mw counts once an instance")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    with open(args.table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"{args.table}: no instances")
    for row in rows:
        for key in ("area_um2", "internal_w", "switching_w", "leakage_w", "clock_density", "q_density"):
            row[key] = float(row[key])
        row["clock_pin_w"] = float(row["clock_pin_w"]) if row["clock_pin_w"] else 0.0
        row["instance"] = row["instance"].replace("\\", "")
        row["category"] = category(row)

    fixed = {}
    if args.limits:
        with open(args.limits, "rb") as stream:
            fixed = tomllib.load(stream).get("power", {}).get("macro_mw", {})

    # Breakdown by category
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = sums[row["category"]]
        entry[0] += 1
        entry[1] += row["area_um2"]
        entry[2] += row["internal_w"]
        entry[3] += row["switching_w"]
        entry[4] += row["leakage_w"]
        entry[5] += row["clock_pin_w"]
    fixed_w = sum(fixed.get(r["cell"], 0.0) for r in rows if r["kind"] == "macro") * 1e-3
    lines = []
    total = fixed_w
    for name, (count, area, internal, switching, leakage, clock_pin) in sorted(sums.items(), key=lambda x: -sum(x[1][2:5])):
        power = internal + switching + leakage
        total += power
        lines.append([name, count, f"{area:.1f}", mw(internal), mw(clock_pin) if clock_pin else "", mw(switching), mw(leakage), mw(power)])
    lines.append(["macro fixed setting", sum(1 for r in rows if r["cell"] in fixed), "", "", "", "", "", mw(fixed_w)])
    for entry in args.partition:
        cell, report = entry.split("=", 1)
        with open(report) as stream:
            partition_w = json.load(stream)["figures"]["power_mw"] * 1e-3
        count = sum(1 for r in rows if r["cell"] == cell)
        total += count * partition_w
        lines.append([f"partition {cell}", count, "", "", "", "", "", mw(count * partition_w)])
    lines.append(["total", len(rows), "", "", "", "", "", mw(total)])
    if args.report:
        with open(args.report) as stream:
            signoff_mw = json.load(stream)["figures"]["power_mw"]
        lines.append(["sign-off power_mw", "", "", "", "", "", "", f"{signoff_mw:.4f}"])
    table("Power by category (mW)", ["category", "cells", "area um2", "internal", "clock pin", "switching", "leakage", "total"], lines)

    # The split must add up to the sign-off figure, or the inputs differ
    if args.report and abs(total * 1e3 - signoff_mw) > 1e-3 * signoff_mw:
        sys.exit(f"total {total * 1e3:.4f} mW differs from sign-off's {signoff_mw:.4f} mW")

    # Macros by cell
    macros = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        if row["kind"] != "macro":
            continue
        entry = macros[row["cell"]]
        entry[0] += 1
        entry[1] += row["internal_w"]
        entry[2] += row["clock_pin_w"]
        entry[3] += row["switching_w"]
        entry[4] += row["leakage_w"]
    lines = [[cell, n, f"{fixed.get(cell, 0.0) * n:.4f}", mw(internal), mw(clock_pin), mw(switching), mw(leakage)]
             for cell, (n, internal, clock_pin, switching, leakage) in sorted(macros.items())]
    table("Macros (mW)", ["cell", "count", "fixed setting", "internal", "clock pin", "switching", "leakage"], lines)

    # Clock gating per module
    registers = [r for r in rows if r["kind"] == "register"]
    by_module = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for row in registers:
        entry = by_module[module(row["instance"], args.depth)]
        entry[0 if row["gated"] == "1" else 1] += 1
        entry[2] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
        entry[3] += row["clock_pin_w"]
    for row in rows:
        if row["category"] == "combinational":
            by_module[module(row["instance"], args.depth)][4] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
    gated = sum(1 for r in registers if r["gated"] == "1")
    lines = [[name, g, u, mw(p), mw(c), mw(logic)] for name, (g, u, p, c, logic) in sorted(by_module.items(), key=lambda x: -x[1][2] - x[1][4])]
    lines.append(["all", gated, len(registers) - gated, mw(sum(e[2] for e in by_module.values())), mw(sum(e[3] for e in by_module.values())), mw(sum(e[4] for e in by_module.values()))])
    table(f"Registers and logic by module ({gated} of {len(registers)} registers gated, {100 * gated / len(registers):.1f}%)",
          ["module", "gated", "ungated", "register mW", "clock pin mW", "combinational mW"], lines)

    # Ungated registers that rarely load
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in registers:
        if row["gated"] == "1" or row["clock_density"] <= 0:
            continue
        load_rate = row["q_density"] / (row["clock_density"] / 2)
        if load_rate > RARE_LOAD:
            continue
        entry = groups[bus(row["instance"])]
        entry[0] += 1
        entry[1] += row["clock_pin_w"]
        entry[2] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
        entry[3] = max(entry[3], load_rate)
    lines = [[name, n, f"{rate:.4f}", mw(clock_pin), mw(power)] for name, (n, clock_pin, power, rate) in sorted(groups.items(), key=lambda x: -x[1][1])][:25]
    lines.append(["all", sum(g[0] for g in groups.values()), "", mw(sum(g[1] for g in groups.values())), mw(sum(g[2] for g in groups.values()))])
    table(f"Ungated registers whose output toggles in at most {RARE_LOAD:.0%} of cycles",
          ["bus", "bits", "max toggles/cycle", "clock pin mW", "register mW"], lines)

    # Hold buffers by what they drive or come from
    places = defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        if row["category"] != "hold buffer":
            continue
        place = row.get("context") or "logic"
        entry = places[place]
        entry[0] += 1
        entry[1] += row["area_um2"]
        entry[2] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
    lines = [[name, n, f"{area:.1f}", mw(p)] for name, (n, area, p) in sorted(places.items(), key=lambda x: -x[1][0])]
    table("Hold buffers by place", ["place", "cells", "area um2", "mW"], lines[:20])

    # Threshold voltages
    flavours = defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        flavour = vt(row["cell"])
        if flavour is None or row["kind"] == "fill":
            continue
        flavours[flavour][0] += 1
        flavours[flavour][1] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
        flavours[flavour][2] += row["leakage_w"]
    cells = sum(f[0] for f in flavours.values())
    lines = [[name, n, f"{100 * n / cells:.1f}", mw(p), mw(leak)] for name, (n, p, leak) in sorted(flavours.items())]
    table("Threshold voltage (logic cells without fill)", ["Vt", "cells", "%", "mW", "leakage mW"], lines)


if __name__ == "__main__":
    main()
