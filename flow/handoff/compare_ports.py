#!/usr/bin/env python3
"""Table of the top's port timing through its Liberty against flat timing"""

import argparse
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) == 4 and words[3] == "none":
                figures[(words[0], words[2])] = None
            elif len(words) == 7:
                name, direction, check, slack, arrival, kind, endpoint = words
                figures[(name, check)] = {"direction": direction, "slack": float(slack),
                                          "arrival": float(arrival), "kind": kind, "endpoint": endpoint}
            else:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
    if not figures:
        raise SystemExit(f"{path}: no port figures")
    return figures


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--waive", nargs="*", default=[], metavar="PORT:CHECK",
                        help="differences beyond the tolerance that are reported but do not fail")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat = read_figures(args.flat)
    model = read_figures(args.model)
    rows = {}
    problems = []
    compared = []
    skipped = []
    waived = []
    for key in sorted(set(flat) | set(model)):
        port, check = key
        group = (group_of(port), check)
        row = rows.setdefault(group, {"ports": 0, "flat": None, "model": None, "diff": 0.0,
                                      "worst": "", "status": set(), "direction": ""})
        row["ports"] += 1
        if key not in flat or key not in model:
            problems.append(f"{port} {check}: timed on one side only")
            row["status"].add("FAIL")
            continue
        left, right = flat[key], model[key]
        for side, figures in (("flat", left), ("model", right)):
            if figures is not None:
                row["direction"] = figures["direction"]
                row[side] = figures["slack"] if row[side] is None else min(row[side], figures["slack"])
        if left is None and right is None:
            row["status"].add("unconstrained")
            continue
        if left is not None and left["kind"] == "path_delay":
            skipped.append(port)
            row["status"].add("not compared")
            continue
        if left is None or right is None:
            side = "flat" if left is None else "model"
            problems.append(f"{port} {check}: no path in {side} timing")
            row["status"].add("FAIL")
            continue
        difference = right["slack"] - left["slack"]
        compared.append(difference)
        row["status"].add("ok")
        if abs(difference) >= abs(row["diff"]):
            row["diff"] = difference
            row["worst"] = port
        if abs(difference) > args.tolerance:
            text = f"{port} {check}: model {right['slack']:.1f} ps against flat {left['slack']:.1f} ps"
            if f"{port}:{check}" in args.waive:
                row["status"].add("waived")
                waived.append(text)
            else:
                row["status"].add("FAIL")
                problems.append(text)
    for row in rows.values():
        row["status"] = next(status for status in ("FAIL", "waived", "not compared", "ok", "unconstrained")
                             if status in row["status"])

    lines = [f"Liberty of the top against flat timing, corner {args.corner}",
             "",
             "Each port is timed at zero external delay against its clock at the clock pin,",
             "so a slack is the external delay that the port can take, and a difference in",
             "slack is the difference of the Liberty arc from the flat path. Difference is",
             f"model minus flat, tolerance {args.tolerance:g} ps.",
             ""]
    if compared:
        worst = max(compared, key=abs)
        lines.append(f"compared: {len(compared)} port checks, largest difference {worst:+.1f} ps, "
                     f"mean {sum(compared) / len(compared):+.1f} ps")
    else:
        problems.append("no port check was compared")
    if skipped:
        lines.append(f"not compared: {len(skipped)} port checks under set_max_delay -ignore_clock_latency "
                     f"({' '.join(sorted(set(group_of(port) for port in skipped)))}). The Liberty turns "
                     "that bound into setup arcs against the clock, which flat timing has no counterpart of.")
    lines.append("")
    header = f"{'port group':22s} {'dir':6s} {'check':5s} {'ports':>5s} {'flat ps':>9s} {'model ps':>9s} {'diff ps':>8s}  {'status':13s} worst port"
    lines.append(header)
    lines.append("-" * len(header))
    for (group, check), row in sorted(rows.items()):
        def figure(value):
            return f"{value:9.1f}" if value is not None else f"{'-':>9s}"
        lines.append(f"{group:22s} {row['direction']:6s} {check:5s} {row['ports']:5d} {figure(row['flat'])} "
                     f"{figure(row['model'])} {row['diff']:+8.1f}  {row['status']:13s} {row['worst']}")
    lines.append("")
    for text in waived:
        lines.append(f"WAIVED {text}, beyond the tolerance but listed in HANDOFF_WAIVED")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append(f"COMPARE {'FAIL' if problems else 'PASS'} corner {args.corner}")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
