#!/usr/bin/env python3
"""Offset-history loop of mf_seq, in the synthesized netlist and at the ports."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, cell_model_files, read_directions, read_netlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake(ram|regfile)")
NOT_DATA = {"CLK", "SI", "SE", "clk", "rclk", "wclk"}
LOOP_LIMIT = 7

HISTORY = re.compile(r"^u_parse\.rep[123]\[")
RING = re.compile(r"^u_ring\.g_entry\[\d+\]\.history\[")
# Registers that hold a group's results at E3: bank results and the best
# repeat offset of each position
RESULTS = re.compile(r"^(hash_(valid|slot|length|offset)|u_best\.)")


def group_name(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


class Graph:
    """Registers and macros of a flat netlist, joined through combinational cells."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.driver = {}
        self.loads = {}
        self.nodes = {}
        for instance in module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"no model gives the pins of {instance.cell}")
            if FLOP.match(instance.cell) or MACRO.match(instance.cell):
                self.nodes[instance.name] = instance
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if pins.get(pin) == "output":
                        self.driver[bit] = (instance, pin)
                    elif pins.get(pin) == "input":
                        self.loads.setdefault(bit, []).append((instance, pin))
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
        self.backward_memo = {}
        self.forward_memo = {}

    def data_inputs(self, instance):
        pins = self.directions[instance.cell]
        for pin, bits in instance.pins.items():
            if pins.get(pin) == "input" and pin not in NOT_DATA:
                yield from bits

    def outputs(self, instance):
        pins = self.directions[instance.cell]
        for pin, bits in instance.pins.items():
            if pins.get(pin) == "output":
                yield from bits

    def cone(self, bits):
        """Registers whose outputs reach the given nets through logic alone."""
        found = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                continue
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            instance, _ = driver
            if instance.name in self.nodes:
                found.add(instance.name)
            elif not CLOCK_GATE.match(instance.cell):
                for pin, inputs in instance.pins.items():
                    if self.directions[instance.cell].get(pin) == "input":
                        stack.extend(inputs)
        return found

    def backward(self, name):
        if name not in self.backward_memo:
            self.backward_memo[name] = self.cone(self.data_inputs(self.nodes[name]))
        return self.backward_memo[name]

    def forward(self, name):
        if name in self.forward_memo:
            return self.forward_memo[name]
        found = set()
        seen = set()
        stack = list(self.outputs(self.nodes[name]))
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load, pin in self.loads.get(bit, []):
                if load == "assign":
                    stack.append(pin)
                elif load.name in self.nodes:
                    if pin not in NOT_DATA:
                        found.add(load.name)
                elif not CLOCK_GATE.match(load.cell):
                    stack.extend(self.outputs(load))
        self.forward_memo[name] = found
        return found

    def distances(self, start, step):
        distance = {}
        queue = deque([(start, 0)])
        while queue:
            name, depth = queue.popleft()
            for following in step(name):
                if following not in distance:
                    distance[following] = depth + 1
                    queue.append((following, depth + 1))
        return distance


def summary(names, limit=8):
    groups = sorted({group_name(name) for name in names})
    text = ", ".join(groups[:limit])
    return text + (f" and {len(groups) - limit} more" if len(groups) > limit else "")


def structure(args, fail):
    modules = read_netlist(args.netlist)
    if "mf_seq" not in modules:
        raise NetlistError(f"{args.netlist} holds no module mf_seq")
    directions = read_directions(cell_model_files(args.cells) + args.models)
    graph = Graph(modules["mf_seq"], directions)
    history = sorted(name for name in graph.nodes if HISTORY.match(name))
    ring = sorted(name for name in graph.nodes if RING.match(name))
    macros = sorted(name for name in graph.nodes if MACRO.match(graph.nodes[name].cell))
    if not history or not ring or not macros:
        fail(f"history {len(history)}, ring {len(ring)}, macros {len(macros)} found: "
             "the names of the history registers have changed")
        return

    # One-cycle update: each history register is loaded from the others and
    # from the group's results, with no register in between
    for target in ("u_parse.rep1", "u_parse.rep2", "u_parse.rep3"):
        bits = [name for name in history if group_name(name) == target]
        sources = set().union(*(graph.backward(name) for name in bits))
        others = {group_name(name) for name in sources if HISTORY.match(name)} - {target}
        results = {name for name in sources if RESULTS.match(name)}
        text = (f"{target} ({len(bits)} bits) is loaded straight from {', '.join(sorted(others)) or 'no other history register'}"
                f" and from {summary(results, 4) or 'no result register'}, "
                f"{len({group_name(name) for name in sources})} register groups in all")
        if others and (results or target != "u_parse.rep1"):
            print(f"PASS loop: {text}")
        else:
            fail(f"{text}; expected the other history registers"
                 + (" and the group's results" if target == "u_parse.rep1" else ""))
    ring_sources = set().union(*(graph.backward(name) for name in ring))
    ring_history = {name for name in ring_sources if HISTORY.match(name)}
    ring_results = {name for name in ring_sources if RESULTS.match(name)}
    text = (f"ring ({len(ring)} bits) is loaded straight from {summary(ring_history, 4) or 'no history register'}"
            f" and from {summary(ring_results, 4) or 'no result register'}")
    if ring_history and ring_results:
        print(f"PASS loop: {text}")
    else:
        fail(f"{text}; expected the history registers and the group's results")

    # Register stages around the loop through each repeat window macro
    keys = set(history) | set(ring)
    longest = 0
    for macro in macros:
        after = graph.distances(macro, graph.forward)
        before = graph.distances(macro, graph.backward)
        best = None
        for key in keys:
            if key in after and key in before:
                length = after[key] + before[key]
                if best is None or length < best[0]:
                    best = (length, key)
        if best is None:
            fail(f"{macro} lies on no loop through the history")
            continue
        length, key = best
        text = (f"{macro}: {length} register stages around the loop through {group_name(key)} "
                f"({before[key]} from it to the macro, {after[key]} back), limit {LOOP_LIMIT}")
        if length <= LOOP_LIMIT:
            print(f"PASS loop: {text}")
        else:
            fail(text)
        longest = max(longest, length)
    print(f"FIGURE loop_stages {longest}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized mf_seq")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--files", nargs="+", required=True, help="RTL and bench of the port-level run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    failed = []

    def fail(text):
        failed.append(text)
        print(f"FAIL loop: {text}")

    for path in [args.netlist] + args.models + args.files:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if failed:
        return 1

    try:
        structure(args, fail)
    except (NetlistError, OSError) as error:
        fail(str(error))

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in args.files) + "\n")
    log = os.path.join(args.out, "sim.log")
    command = args.simulate.format(files=file_list, top="loop_tb")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("PASS ", "FAIL ", "FIGURE ")):
            print(line)
    if code != 0:
        fail(f"simulation ended with {code}, see {log}")
    if "LOOP PASS" not in lines:
        fail(f"simulation did not report LOOP PASS, see {log}")
    if failed:
        print(f"FAIL loop: {len(failed)} problems")
        return 1
    print("PASS loop: the history updates in one cycle and a new Rep1 is first used five groups later")
    return 0


if __name__ == "__main__":
    sys.exit(main())
