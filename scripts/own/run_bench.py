#!/usr/bin/env python3
"""Run one bench in the simulator and judge it by its exit code and its last word."""

import argparse
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="name in the PASS and FAIL lines")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--expect", required=True, help="line that the bench prints on success")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL {args.name}: missing input {path}")
    if missing:
        return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in args.files) + "\n")
    log = os.path.join(args.out, "sim.log")
    command = args.simulate.format(files=file_list, top=args.top)
    try:
        with open(log, "w") as handle:
            code = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = f"a time-out after {args.timeout} s"
    except OSError as error:
        code = str(error)
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("PASS ", "FAIL ", "FIGURE ")):
            print(line)
    if code == 0 and args.expect in lines:
        print(f"PASS {args.name}")
        return 0
    print(f"FAIL {args.name}: the simulation ended with {code}"
          f"{'' if args.expect in lines else f' and without {args.expect}'}, see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
