#!/usr/bin/env python3
"""Spares that an ECO used, with their cluster, place and distance to the
loads of their output, read from the routed DEF (Manhattan distance between
the cells' lower-left corners, in um)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", required=True, help="the ECO's list: spare name and cluster per line")
    args = parser.parse_args()

    text = open(args.def_file).read()
    places = {}
    for match in re.finditer(r"^    - (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        units = 1000.0
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    drivers = {}
    loads = {}
    for match in re.finditer(r"^    - (\S+) (.*?)(?:\+ USE|\+ ROUTED| ;\n)", text[start:end], re.M | re.S):
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            instance = instance.replace("\\", "")
            if pin in ("Y", "QN"):
                drivers.setdefault(instance, match.group(1))
            loads.setdefault(match.group(1), []).append((instance, pin))

    print(f"{'spare':14s} {'master':22s} {'cluster':>7s} {'x_um':>7s} {'y_um':>7s}  {'output':26s} {'loads':>5s} "
          f"{'nearest':>8s} {'farthest':>8s}")
    for line in open(args.used):
        if not line.split():
            continue
        name, cluster = line.split()[:2]
        if name not in places or name not in drivers:
            sys.exit(f"FAIL spare loads: {name} is not placed or drives nothing in {args.def_file}")
        master, x, y = places[name]
        net = drivers[name]
        distances = [abs(places[other][1] - x) + abs(places[other][2] - y)
                     for other, pin in loads[net] if other != name and other in places]
        if not distances:
            sys.exit(f"FAIL spare loads: {net} of {name} has no load")
        print(f"{name:14s} {master:22s} {cluster:>7s} {x:7.1f} {y:7.1f}  {net:26s} {len(distances):5d} "
              f"{min(distances):8.1f} {max(distances):8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
