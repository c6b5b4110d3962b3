#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional ECO adds or changes.

Both synthesized netlists of the top are compared register by register. A
register is changed where the function in front of any of its pins differs
on 65,536 random patterns of the registers, ports and block pins that both
netlists share. Synthesis restructures logic around a change, so a
comparison by structure would take in many more registers than the patch
touches. A difference that the patterns miss is not lost, because the
equivalence check of the ECO netlist against the patched netlist then
fails. The cones of the new and changed registers, back to registers, ports
and blocks, are written as a Tcl file that the ECO script applies to the
routed database.
"""

import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts", "own"))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL = re.compile(r"^(\w+?)(x\d+(p\d+)?)?(_f)?_ASAP7_75t_(R|L|SL)$")


def function_of(cell):
    """Cell name without drive strength and threshold."""
    match = CELL.match(cell)
    return match.group(1) if match else cell


PATTERNS = 65536
MASK = (1 << PATTERNS) - 1


def liberty_functions(paths):
    """Output functions of every cell, as Python expressions over its pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_match.group(2))
                if function:
                    pins[pin_match.group(1)] = python_expression(function.group(1))
            if pins:
                functions[name] = pins
    return functions


def python_expression(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            value = expression()
            position += 1
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"pins[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(MASK ^ {value})"
        return value

    def product():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in ("*", "&", "^") or tokens[position] in ("!", "(") or re.match(r"\w", tokens[position])):
            if tokens[position] == "^":
                position += 1
                value = f"({value} ^ {primary()})"
                continue
            if tokens[position] in ("*", "&"):
                position += 1
            value = f"({value} & {primary()})"
        return value

    def expression():
        nonlocal position
        value = product()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value = f"({value} | {product()})"
        return value

    result = expression()
    if position != len(tokens):
        raise SystemExit(f"FAIL cones: can't read the Liberty function '{function}'")
    return compile(result, function, "eval")


def kit_directions(kit):
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise SystemExit(f"FAIL cones: no cell models in {kit}")
    directions = {}
    for name, pins in netlist.read_directions(files).items():
        for threshold in ("R", "L", "SL"):
            directions[re.sub(r"_R$", f"_{threshold}", name)] = pins
    return directions


class Design:
    def __init__(self, path, top, directions):
        modules = netlist.read_netlist(path)
        if top not in modules:
            raise SystemExit(f"FAIL cones: no module {top} in {path}")
        self.module = modules[top]
        self.directions = directions
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.driver = {}
        self.loads = {}
        self.port_inputs = set()
        for port, bit in self.module.port_bits():
            if self.module.directions[port] == "input":
                self.driver[bit] = ("port", bit)
                self.port_inputs.add(bit)
        for instance in self.module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                raise SystemExit(f"FAIL cones: no pin directions for {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise SystemExit(f"FAIL cones: {instance.cell} has no pin {pin}")
                # A block's bus pins are declared [width-1:0]
                for index, bit in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if pins[pin] == "output":
                        self.driver[bit] = ("pin", instance.name, bit_pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, bit_pin))
        for left, right in self.module.assigns:
            raise SystemExit(f"FAIL cones: assign {left} = {right} in {path}")

    def kind(self, name):
        cell = self.instances[name].cell
        if cell not in self.directions or not CELL.match(cell):
            return "block"
        if SEQUENTIAL.match(cell):
            return "register"
        return "logic"

    def inputs(self, name):
        cell = self.instances[name].cell
        found = []
        for pin, bits in sorted(self.instances[name].pins.items()):
            if self.directions[cell][pin] == "output":
                continue
            for index, bit in enumerate(bits):
                found.append((pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]", bit))
        return found

    def value(self, net, functions, patterns):
        """Values of a net on the shared random patterns, as one integer."""
        values = self.values = getattr(self, "values", {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = MASK if current == "1'b1" else 0
            elif current not in self.driver:
                raise SystemExit(f"FAIL cones: undriven net {current}")
            elif self.driver[current][0] == "port":
                values[current] = patterns(f"port {current}")
            else:
                _, name, pin = self.driver[current]
                if self.kind(name) != "logic":
                    values[current] = patterns(f"pin {name} {pin}")
                else:
                    pending = [bit for _, bit in self.inputs(name) if bit not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    cell = self.instances[name].cell
                    if cell not in functions or pin not in functions[cell]:
                        raise SystemExit(f"FAIL cones: no function for {cell} pin {pin}")
                    pins = {pin_name: values[bit] for pin_name, bit in self.inputs(name)}
                    values[current] = eval(functions[cell][pin], {"MASK": MASK, "pins": pins})
            stack.pop()
        return values[net]

    def register_function(self, name, functions, patterns):
        return [(pin, self.value(bit, functions, patterns)) for pin, bit in self.inputs(name)]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--blocks", nargs="*", default=[], help="Verilog of the blocks that the top instantiates")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = kit_directions(args.kit)
    directions.update(netlist.read_directions(args.blocks))
    old = Design(args.old, args.top, directions)
    new = Design(args.new, args.top, directions)

    # Registers and blocks of both netlists
    old_registers = {name for name in old.instances if old.kind(name) != "logic"}
    new_registers = {name for name in new.instances if new.kind(name) != "logic"}
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f"FAIL cones: registers removed by the patch: {' '.join(removed[:10])}")
    added = sorted(new_registers - old_registers)
    functions = liberty_functions(args.liberty)
    for name in list(functions):
        for threshold in ("R", "L", "SL"):
            functions.setdefault(re.sub(r"_(R|L|SL)$", f"_{threshold}", name), functions[name])
    pattern_cache = {}

    def patterns(key):
        if key not in pattern_cache:
            seed = int(hashlib.sha256(key.encode()).hexdigest()[:16], 16)
            pattern_cache[key] = random.Random(seed).getrandbits(PATTERNS)
        return pattern_cache[key]

    changed = sorted(name for name in new_registers & old_registers
                     if new.register_function(name, functions, patterns)
                     != old.register_function(name, functions, patterns))
    for name in added:
        if new.kind(name) != "register" or not new.instances[name].cell.startswith("DFF"):
            raise SystemExit(f"FAIL cones: the patch adds {new.instances[name].cell} {name}, not a plain flop")

    # Output ports keep their logic
    for port, bit in new.module.port_bits():
        if new.module.directions[port] != "output":
            continue
        if new.value(bit, functions, patterns) != old.value(bit, functions, patterns):
            raise SystemExit(f"FAIL cones: the logic of output {bit} changed, which the ECO does not handle")

    # Cones of the new and changed registers, without their clock pins
    targets = added + changed
    cone = set()
    sources = set()
    stack = []
    for name in targets:
        for pin, bit in new.inputs(name):
            if pin not in ("CLK",):
                stack.append(bit)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            raise SystemExit(f"FAIL cones: constant {net} on a cone input; the ECO expects tie cells")
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"FAIL cones: undriven net {net}")
        if source[0] == "port":
            sources.add(net)
            continue
        _, name, _ = source
        if new.kind(name) != "logic":
            if name not in old_registers:
                if name not in added:
                    raise SystemExit(f"FAIL cones: {name} drives a cone and is not in the released top")
            sources.add(net)
            continue
        cone.add(name)
        for _, bit in new.inputs(name):
            stack.append(bit)

    # Nets that the ECO creates, and where the others come from
    def reference(net):
        if net in sources:
            source = new.driver[net]
            if source[0] == "port":
                return f"port {tcl_word(net)}"
            _, name, pin = source
            if name in added:
                return f"new {tcl_word(args.prefix + net.lstrip(chr(92)))}"
            return f"pin {tcl_word(name)} {pin}"
        return f"new {tcl_word(args.prefix + net.lstrip(chr(92)))}"

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "cones.tcl")
    with open(path, "w") as handle:
        handle.write(f"# Generated by eco/cones.py from {args.new} against {args.old}\n")
        handle.write(f"set eco_added_registers {{}}\nset eco_changed_registers {{}}\nset eco_logic {{}}\n")
        for name in added:
            instance = new.instances[name]
            pins = []
            for pin, bits in sorted(instance.pins.items()):
                if not bits:
                    continue
                if pin == "CLK":
                    pins.append(f"{pin} clock")
                elif directions[instance.cell][pin] == "output":
                    pins.append(f"{pin} {{{reference(bits[0])}}}")
                else:
                    pins.append(f"{pin} {{{reference(bits[0])}}}")
            handle.write(f"lappend eco_added_registers [list {tcl_word(name)} {instance.cell} [list {' '.join(pins)}]]\n")
        for name in changed:
            instance = new.instances[name]
            pins = []
            for pin, bit in new.inputs(name):
                if pin == "CLK":
                    continue
                if old.value(old_pin_net(old, name, pin), functions, patterns) == new.value(bit, functions, patterns):
                    continue
                pins.append(f"{pin} {{{reference(bit)}}}")
            handle.write(f"lappend eco_changed_registers [list {tcl_word(name)} [list {' '.join(pins)}]]\n")
        for name in sorted(cone):
            instance = new.instances[name]
            pins = []
            for pin, bits in sorted(instance.pins.items()):
                if bits:
                    pins.append(f"{pin} {{{reference(bits[0])}}}")
            handle.write(f"lappend eco_logic [list {tcl_word(args.prefix + name)} {instance.cell} [list {' '.join(pins)}]]\n")

    # Clock neighbours of the new flops, the released flops on the same clock
    # net, and their scan anchors, those of the same module where there are
    def clock_net(design, name):
        bits = design.instances[name].pins.get("CLK") or []
        return bits[0] if bits else None

    def module_of(name):
        return name.split(".", 1)[0] if "." in name else ""

    released_flops = sorted(name for name in old_registers
                            if old.instances[name].cell.startswith("DFF") and name in new.instances)
    with open(path, "a") as handle:
        handle.write("set eco_clock_groups [dict create]\nset eco_clock_group [dict create]\n")
        handle.write("set eco_scan_anchors [dict create]\n")
        groups = {}
        anchors = {}
        for name in added:
            net = clock_net(new, name)
            if net not in groups:
                groups[net] = [flop for flop in released_flops if clock_net(new, flop) == net]
                if not groups[net]:
                    raise SystemExit(f"FAIL cones: no released flop shares the clock of {name}")
                handle.write(f"dict set eco_clock_groups {tcl_word(net)} [list {' '.join(tcl_word(flop) for flop in groups[net])}]\n")
            handle.write(f"dict set eco_clock_group {tcl_word(name)} {tcl_word(net)}\n")
            same_module = [flop for flop in groups[net] if module_of(flop) == module_of(name)]
            anchors.setdefault(module_of(name), set()).update(same_module or groups[net])
        for module, names in sorted(anchors.items()):
            handle.write(f"dict set eco_scan_anchors {tcl_word(module)} [list {' '.join(tcl_word(flop) for flop in sorted(names))}]\n")

    summary = os.path.join(args.out, "cones.txt")
    with open(summary, "w") as handle:
        handle.write(f"added registers {len(added)}\n")
        for name in added:
            handle.write(f"  added {name} {new.instances[name].cell}\n")
        handle.write(f"changed registers {len(changed)}\n")
        for name in changed:
            handle.write(f"  changed {name}\n")
        handle.write(f"cone cells {len(cone)}\n")
        handle.write(f"cone sources {len(sources)}\n")
        for net in sorted(sources):
            handle.write(f"  source {net}\n")
    with open(summary) as handle:
        print("".join(line for line in handle if not line.startswith("  ")), end="")
    return 0


def old_pin_net(design, name, pin):
    bits = design.instances[name].pins.get(pin) or []
    return bits[0] if bits else "1'b0"


if __name__ == "__main__":
    sys.exit(main())
