#!/usr/bin/env python3
"""Scan chains of one level, traced in the netlist and shifted in simulation."""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, cell_model_files, read_directions, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^(INV|CKINV)")
SINGLE_INPUT = re.compile(r"^(BUF|HB|INV|CKINV)")
TRACE_DEPTH = 40


class Trouble(Exception):
    pass


class Level:
    """One module of the netlist, with drivers and pin directions."""

    def __init__(self, module, directions, clocks):
        self.module = module
        self.directions = directions
        self.clocks = clocks
        self.driver = {}
        self.inputs = {}
        for port, bit in module.port_bits():
            if module.directions.get(port) == "input":
                self.driver[bit] = ("port", port, bit)
        for instance in module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                raise Trouble(f"no model gives the pins of {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise Trouble(f"{instance.cell} has no pin {pin} ({instance.name})")
                if direction == "output":
                    for position, bit in enumerate(bits):
                        if bit in self.driver:
                            raise Trouble(f"net {bit} has two drivers")
                        self.driver[bit] = ("pin", instance, pin, position)
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
        self.clock_memo = {}

    def source(self, bit):
        """Driver of a net bit, through assigns."""
        for _ in range(TRACE_DEPTH):
            if bit.startswith("1'b"):
                return ("const", bit)
            found = self.driver.get(bit)
            if found is None:
                return ("none", bit)
            if found[0] != "assign":
                return found
            bit = found[1]
            if bit.startswith("1'b"):
                return ("const", bit)
        raise Trouble(f"assign loop at {bit}")

    def pin_bit(self, instance, pin, position=0):
        bits = instance.pins.get(pin) or []
        if position >= len(bits):
            raise Trouble(f"pin {pin} of {instance.name} is not connected")
        return bits[position]

    def clock_of(self, bit, depth=0):
        """Clock ports that reach a net, each with the parity of the inverters
        on the way. Paths that start at a flop, a constant or another input
        are data, not clock, and are dropped."""
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        if depth > TRACE_DEPTH:
            raise Trouble(f"clock path to {bit} is deeper than {TRACE_DEPTH} cells")
        found = self.source(bit)
        result = set()
        if found[0] == "port":
            if found[1] in self.clocks:
                result = {(found[1], 0)}
        elif found[0] == "pin":
            instance = found[1]
            cell = instance.cell
            if SCAN_FLOP.match(cell) or OTHER_FLOP.match(cell):
                result = set()
            elif CLOCK_GATE.match(cell):
                result = self.clock_of(self.pin_bit(instance, "CLK"), depth + 1)
            elif "_ASAP7_75t_" not in cell:
                result = set()
            else:
                invert = 1 if INVERTER.match(cell) or re.match(r"^(NAND|NOR|AOI|OAI|XNOR)", cell) else 0
                for pin, bits in instance.pins.items():
                    if self.directions[cell].get(pin) != "input":
                        continue
                    for input_bit in bits:
                        for port, parity in self.clock_of(input_bit, depth + 1):
                            result.add((port, parity ^ invert))
        self.clock_memo[bit] = result
        return result


class Flop:
    def __init__(self, name, cell, clock, edge):
        self.name = name
        self.cell = cell
        self.clock = clock
        self.edge = edge


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.problems = []

    @property
    def inverting(self):
        return (len(self.flops) + self.inverters) % 2


def one_clock(level, instance):
    clocks = level.clock_of(level.pin_bit(instance, "CLK"))
    if len(clocks) != 1:
        raise Trouble(f"flop {instance.name} is clocked from {sorted(clocks) or 'no clock port'}")
    return next(iter(clocks))


def trace_level(level, partitions, prefix=""):
    """Chains of a module, head first, keyed by scan port index."""
    module = level.module
    outputs = module.bits("scan_out")
    inputs = module.bits("scan_in")
    if "scan_out" not in module.directions or "scan_in" not in module.directions:
        raise Trouble(f"{module.name} has no scan_in or scan_out ports")
    input_index = {bit: len(inputs) - 1 - position for position, bit in enumerate(inputs)}
    chains = {}
    seen = set()
    for position, out_bit in enumerate(outputs):
        index = len(outputs) - 1 - position
        chain = Chain(index)
        reversed_flops = []
        bit = out_bit
        for _ in range(200000):
            found = level.source(bit)
            if found[0] == "port":
                if found[2] not in input_index:
                    chain.problems.append(f"reaches input {found[2]}, not a scan input")
                elif input_index[found[2]] != index:
                    chain.problems.append(f"starts at scan_in[{input_index[found[2]]}], not scan_in[{index}]")
                break
            if found[0] == "const":
                chain.problems.append(f"broken: tied to {found[1]}")
                break
            if found[0] == "none":
                chain.problems.append(f"broken: net {found[1]} has no driver")
                break
            _, instance, pin, pin_position = found
            cell = instance.cell
            if SCAN_FLOP.match(cell) and pin == "QN":
                if instance.name in seen:
                    chain.problems.append(f"loops back to {instance.name}")
                    break
                seen.add(instance.name)
                clock, parity = one_clock(level, instance)
                reversed_flops.append(Flop(prefix + instance.name, cell, clock, "fall" if parity else "rise"))
                bit = level.pin_bit(instance, "SI")
            elif SINGLE_INPUT.match(cell):
                if INVERTER.match(cell):
                    chain.inverters += 1
                bit = level.pin_bit(instance, "A")
            elif cell in partitions and pin == "scan_out":
                inner_level, inner_chains = partitions[cell]
                width = len(instance.pins["scan_out"])
                inner_index = width - 1 - pin_position
                inner = inner_chains[inner_index]
                if inner.problems:
                    chain.problems.append(f"runs through chain {inner_index} of {instance.name}, which is broken")
                clock_pin = level.pin_bit(instance, "clk")
                outer = level.clock_of(clock_pin)
                if len(outer) != 1:
                    raise Trouble(f"clk of {instance.name} comes from {sorted(outer)}")
                outer_clock, outer_parity = next(iter(outer))
                for flop in reversed(inner.flops):
                    inner_parity = 1 if flop.edge == "fall" else 0
                    edge = "fall" if inner_parity ^ outer_parity else "rise"
                    reversed_flops.append(Flop(f"{instance.name}/{flop.name}", flop.cell, outer_clock, edge))
                chain.inverters += inner.inverters
                bit = instance.pins["scan_in"][pin_position]
            else:
                chain.problems.append(f"broken at {instance.name} ({cell}, pin {pin})")
                break
        chain.flops = list(reversed(reversed_flops))
        chains[index] = chain
    return chains


def scan_flops(module):
    return [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]


def verilog_name(path):
    """Hierarchical reference to a flat netlist's instance."""
    return ".".join(f"\\{part} " if re.search(r"[^\w]", part) else part for part in path.split("/"))


def shift_cycles(flops):
    """Shift cycles from scan_in to scan_out. The bench changes scan_in just
    after a falling edge and samples scan_out just before a rising edge, so
    the walk counts half cycles from that falling edge: each flop takes its
    bit at the next edge of its own kind. A falling-edge flop at the head
    therefore waits a whole cycle, and the half cycle that its step into a
    rising-edge flop saves only makes up for it."""
    half = 0
    for flop in flops:
        on_falling_edge = half % 2 == 0
        half += 1 if on_falling_edge == (flop.edge == "rise") else 2
    return (half + 1) // 2


def write_bench(out, level_name, module, chains, clocks, dropped=()):
    count = len(chains)
    ties = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out", "scan_en", "scan_mode") or port in clocks:
            continue
        if direction == "input":
            width = len(module.bits(port))
            value = "1'b1" if port.endswith("rst_n") else f"{width}'d0"
            if port.endswith("rst_n") and width > 1:
                value = f"{{{width}{{1'b1}}}}"
            ties.append(f"    .{port}({value})")
    connections = [f"    .{clock}(clk)" for clock in clocks]
    connections += ["    .scan_en(scan_en)", "    .scan_mode(scan_mode)",
                    "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    connections += ties
    with open(os.path.join(out, "scan_dut.v"), "w") as handle:
        handle.write("// Generated by scripts/own/scan_check.py: the level with its functional inputs tied\n")
        handle.write("module scan_dut (\n  input  wire clk,\n  input  wire scan_en,\n  input  wire scan_mode,\n")
        handle.write(f"  input  wire [{count - 1}:0] scan_in,\n  output wire [{count - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {module.name} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    lengths = ", ".join(str(shift_cycles(chains[index].flops[:-1] if index in dropped else chains[index].flops))
                        for index in range(count))
    flops = ", ".join(str(len(chains[index].flops)) for index in range(count))
    inverting = ", ".join(str(chains[index].inverting) for index in range(count))
    with open(os.path.join(out, "scan_chains.svh"), "w") as handle:
        handle.write("// Generated by scripts/own/scan_check.py from the netlist's chains\n")
        handle.write(f"localparam string LEVEL = \"{level_name}\";\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int FLOPS [CHAINS] = '{{{flops}}};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTING [CHAINS] = '{{{inverting}}};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="folder of cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro and black-box models")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, compiled after the netlists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--balance", type=float, metavar="PCT",
                        help="fail where a clock's longest chain lies more than PCT above that clock's mean")
    parser.add_argument("--unscanned", action="append", default=[], metavar="PATTERN",
                        help="a flop of the level that may stay outside the chains (a synchronizer)")
    parser.add_argument("--drop-flop", type=int, action="append", default=[], metavar="CHAIN",
                        help="expect the chain one flop shorter than traced, to see the shift fail")
    args = parser.parse_args()

    tag = f"scan {args.level}"
    failed = []

    def fail(text):
        failed.append(text)
        print(f"FAIL {tag}: {text}")

    os.makedirs(args.out, exist_ok=True)
    inputs = [args.netlist] + [item.split("=", 1)[1] for item in args.partition]
    for path in inputs + args.models + args.bench:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if failed:
        return 1

    # Structure
    try:
        model_files = cell_model_files(args.cells)
        directions = read_directions(model_files + args.models)
        partitions = {}
        partition_modules = {}
        for item in args.partition:
            name, path = item.split("=", 1)
            modules = read_netlist(path)
            if name not in modules:
                raise Trouble(f"{path} holds no module {name}")
            partition_modules[name] = modules[name]
            directions[name] = dict(modules[name].directions)
        for name, module in partition_modules.items():
            level = Level(module, directions, ["clk"])
            partitions[name] = (level, trace_level(level, {}))
        modules = read_netlist(args.netlist)
        if args.level not in modules:
            raise Trouble(f"{args.netlist} holds no module {args.level}")
        module = modules[args.level]
        level = Level(module, directions, args.clocks)
        chains = trace_level(level, partitions)
    except (NetlistError, Trouble, OSError) as error:
        fail(str(error))
        return 1

    total = len(scan_flops(module))
    for name, (inner_level, _) in partitions.items():
        copies = sum(1 for instance in module.instances if instance.cell == name)
        total += copies * len(scan_flops(inner_level.module))
    chained = sum(len(chain.flops) for chain in chains.values())
    report = [f"chain  flops  cycles  clock      inverting  falling  head                          tail"]
    for index in sorted(chains):
        chain = chains[index]
        for problem in chain.problems:
            fail(f"chain {index} {problem}")
        if not chain.flops:
            fail(f"chain {index} holds no flop")
            continue
        clocks = sorted({flop.clock for flop in chain.flops})
        if len(clocks) > 1:
            fail(f"chain {index} mixes clocks {', '.join(clocks)}")
        # A falling-edge flop behind a rising-edge one takes its neighbour's
        # bit half a cycle later, so each such group shifts one cycle short.
        falling = [position for position, flop in enumerate(chain.flops) if flop.edge == "fall"]
        groups = []
        for position in falling:
            if position > 0 and chain.flops[position - 1].edge == "rise":
                groups.append([position])
            elif groups and groups[-1][-1] == position - 1:
                groups[-1].append(position)
        for group in groups:
            fail(f"chain {index}: falling-edge flops at positions {group[0]} to {group[-1]} of "
                 f"{len(chain.flops)} ({chain.flops[group[0]].name} first) follow a rising-edge flop; "
                 f"they belong at the head of the chain, or the chain shifts one cycle short")
        report.append(f"{index:5d}  {len(chain.flops):5d}  {shift_cycles(chain.flops):6d}  {','.join(clocks):9s}  {chain.inverting:9d}  "
                      f"{len(falling):7d}  {chain.flops[0].name[:28]:28s}  {chain.flops[-1].name}")
        for position in falling:
            report.append(f"       falling-edge flop at position {position}: {chain.flops[position].name}")
    others = [instance.name for instance in module.instances if OTHER_FLOP.match(instance.cell)]

    # A flop outside the chains is either a spare left unused, whose clock
    # pin is on a tie cell, or one that the level lists
    for instance in module.instances:
        if not OTHER_FLOP.match(instance.cell):
            continue
        clock_source = level.source(level.pin_bit(instance, "CLK"))
        unused_spare = clock_source[0] == "pin" and clock_source[1].cell.startswith("TIE")
        if not unused_spare and not any(fnmatch.fnmatchcase(instance.name, pattern) for pattern in args.unscanned):
            fail(f"{instance.name} is a flop outside the chains, and the level does not list it")
    for name, (inner_level, _) in partitions.items():
        others += [f"{name}/{instance.name}" for instance in inner_level.module.instances
                   if OTHER_FLOP.match(instance.cell)]
    report.append(f"scan flops {total}, in chains {chained}")

    # Test time: a pattern shifts for as many cycles as the slowest chain
    # takes, and each clock's chains are held to their mean
    timed = {index: shift_cycles(chain.flops) for index, chain in chains.items() if chain.flops}
    if timed:
        longest = max(timed.values())
        slowest = ", ".join(str(index) for index in sorted(timed) if timed[index] == longest)
        report.append(f"shift cycles {longest}, set by chain {slowest}")
    by_clock = {}
    for index, chain in chains.items():
        clocks = {flop.clock for flop in chain.flops}
        if len(clocks) == 1:
            by_clock.setdefault(clocks.pop(), []).append(len(chain.flops))
    unbalanced = []
    for clock, lengths in sorted(by_clock.items()):
        mean = sum(lengths) / len(lengths)
        excess = 100.0 * (max(lengths) / mean - 1)
        report.append(f"chains on {clock}: {len(lengths)}, mean {mean:.1f} flops, longest {max(lengths)} "
                      f"({excess:+.1f}% of the mean)")
        if args.balance is not None and excess > args.balance:
            unbalanced.append(f"the longest chain on {clock} holds {max(lengths)} flops, {excess:.1f}% above "
                              f"the mean of {mean:.1f}, more than {args.balance:g}%")
    for name in others:
        report.append(f"not a scan flop: {name}")
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if chained != total:
        fail(f"{total} scan flops, but {chained} are in chains")
    for text in unbalanced:
        fail(text)
    if any(not chain.flops or chain.problems for chain in chains.values()):
        return 1
    print(f"PASS {tag}: {len(chains)} chains traced, {chained} flops" if not failed
          else f"note: {tag}: structure failed, the simulation still runs to show the effect")

    # Simulation
    for index in args.drop_flop:
        if index not in chains:
            fail(f"--drop-flop names chain {index}, which does not exist")
            return 1
        print(f"note: {tag}: chain {index} is expected one flop short of its trace, so its shift must fail")
    write_bench(args.out, args.level, module, chains, args.clocks, set(args.drop_flop))
    files = model_files + args.models + inputs + [os.path.join(args.out, "scan_dut.v")] + args.bench
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{args.out}\n")
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.join(args.out, "sim.log")
    command = args.simulate.format(files=file_list, top="scan_tb")
    try:
        with open(log, "w") as handle:
            code = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = f"a time-out after {args.timeout} s"
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("PASS ", "FAIL ")):
            print(line)
    if code != 0:
        fail(f"simulation ended with {code}, see {log}")
    if "SCAN PASS" not in lines:
        fail(f"simulation did not report SCAN PASS, see {log}")
    if failed:
        print(f"FAIL {tag}: {len(failed)} problems")
        return 1
    print(f"PASS {tag}: {len(chains)} chains shift with their netlist length and polarity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
