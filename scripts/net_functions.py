#!/usr/bin/env python3
"""Find the nets of a gate netlist that carry given functions of its registers.

A metal-only change connects spare cells to nets that already carry what it needs,
such as a compare or an increment inside synthesized logic whose net names change
with every build. This script simulates the flat netlist on random register states
and inputs, bit-parallel, and compares each net's values with every target that a
specification file defines over the register states. A net matches a target when
it equals it, or its complement, on every vector. The result is a Tcl file that
binds each target to its nets, for the change script to read.

The specification is a Python file that defines TARGETS, a dict of name -> function
of an Environment (register states, and the values on named pins), and may define
BIAS(env, rng), which forces register states on part of the vectors so that rare
decodes are exercised.
"""

import argparse
import gzip
import importlib.util
import random
import re
import sys

VECTORS = 4096


def group_body(text, start):
    """The text of a Liberty group from just after its opening brace to its close."""
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_liberty(paths):
    """Cell -> {"inputs": [...], "outputs": {pin: function or None}, "sequential": bool}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            cell = {"inputs": [], "outputs": {},
                    "sequential": bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def compile_function(function, inputs):
    """A Liberty function as a Python expression over the dict v, all ones in ONES."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ONES", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    return compile(f"({expression}) & ONES", function, "eval")


def read_netlist(path):
    """Top module's instances as (master, name, {pin: net}) and its ports."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
    instances = []
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            names = re.sub(r"\[[^\]]*\]", "", statement.split(None, 1)[1])
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in names.replace(",", " ").split():
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        # Wires, and assigns that name a port's net again
        if head in ("wire", "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"net functions: cannot read statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = pin.group(2).strip()
            if net and not net.startswith("{"):
                pins[pin.group(1)] = net.lstrip("\\").strip()
        instances.append((master, name.lstrip("\\").strip(), pins))
    return instances, ports


class Environment:
    """Register states and helpers that a specification's targets use."""

    def __init__(self, states, ones):
        self.states = states
        self.ones = ones
        self.pin_value = None

    def pin(self, instance, pin):
        """The value of the net on an instance's pin."""
        return self.pin_value(instance, pin)

    def register(self, name):
        if name not in self.states:
            raise KeyError(f"no register {name}")
        return self.states[name]

    def bits(self, pattern, width):
        return [self.register(pattern.format(bit)) for bit in range(width)]

    def force(self, name, value, mask):
        """Set a register to a constant bit on the vectors in mask."""
        state = self.register(name)
        self.states[name] = (state & ~mask & self.ones) | (mask if value else 0)

    def random_mask(self, rng):
        return rng.getrandbits(VECTORS)

    def increment(self, bits):
        carry = self.ones
        out = []
        for bit in bits:
            out.append(bit ^ carry)
            carry &= bit
        return out

    def at_least(self, left, right):
        """left >= right, unsigned, as bit vectors lowest bit first."""
        borrow = 0
        for a, b in zip(left, right):
            borrow = ((~a & b) | (~(a ^ b) & borrow)) & self.ones
        return ~borrow & self.ones

    def equals(self, bits, value):
        result = self.ones
        for index, bit in enumerate(bits):
            result &= bit if (value >> index) & 1 else ~bit & self.ones
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spec", required=True, help="the targets, a Python file")
    parser.add_argument("--output", required=True, help="Tcl bindings to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    ones = (1 << VECTORS) - 1
    rng = random.Random(args.seed)
    cells = read_liberty(args.lib)
    instances, ports = read_netlist(args.netlist)
    print(f"net functions: {len(instances)} instances, {len(cells)} library cells")

    # Random register states and inputs; outputs of registers, macros and unknown cells
    # are free, and every combinational cell is evaluated from them
    states = {}
    values = {"1'b0": 0, "1'b1": ones}
    drivers = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None or cell["sequential"]:
            if cell is not None and any(pin in pins for pin in ("D", "SI")):
                states[name] = rng.getrandbits(VECTORS)
            continue
        for pin, function in cell["outputs"].items():
            if pin in pins and function is not None:
                drivers[pins[pin]] = (master, name, pins)

    spec_loader = importlib.util.spec_from_file_location("spec", args.spec)
    spec = importlib.util.module_from_spec(spec_loader)
    spec_loader.loader.exec_module(spec)
    env = Environment(states, ones)
    if hasattr(spec, "BIAS"):
        spec.BIAS(env, rng)

    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is not None and cell["sequential"] and name in states:
            for pin in cell["outputs"]:
                if pin in pins:
                    values[pins[pin]] = states[name] if pin == "Q" else ~states[name] & ones
        elif cell is None or cell["sequential"]:
            for pin, net in pins.items():
                if cell is None or pin in cell["outputs"]:
                    values.setdefault(net, rng.getrandbits(VECTORS))
    for port, direction in ports.items():
        if direction == "input":
            values.setdefault(port, rng.getrandbits(VECTORS))

    compiled = {}
    for master, cell in cells.items():
        compiled[master] = {pin: compile_function(function, cell["inputs"])
                            for pin, function in cell["outputs"].items() if function}

    def evaluate(net, trail=()):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = rng.getrandbits(VECTORS)
                stack.pop()
                continue
            master, name, pins = drivers[current]
            missing = [pins[pin] for pin in cells[master]["inputs"] if pin in pins and pins[pin] not in values]
            if missing:
                if len(stack) > 100000:
                    raise SystemExit(f"net functions: a combinational loop through {current}")
                stack.extend(missing)
                continue
            inputs = {pin: values.get(pins.get(pin), 0) for pin in cells[master]["inputs"]}
            for pin, code in compiled[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {"ONES": ones}, {"v": inputs})
            stack.pop()
        return values[net]

    for net in list(drivers):
        evaluate(net)
    pins_of = {name: pins for master, name, pins in instances}

    def pin_value(instance, pin):
        if instance not in pins_of or pin not in pins_of[instance]:
            raise KeyError(f"no pin {instance}/{pin}")
        return evaluate(pins_of[instance][pin])

    env.pin_value = pin_value

    # Match every target against every net
    signatures = {}
    for net, value in values.items():
        if net.startswith("1'b") or value in (0, ones):
            continue
        signatures.setdefault(value, []).append(net)
    failed = 0
    with open(args.output, "w") as out:
        out.write(f"# Nets of {args.netlist} by function, from {args.spec} (scripts/net_functions.py)\n")
        for target, function in spec.TARGETS.items():
            value = function(env) & ones
            same = sorted(signatures.get(value, []))
            inverse = sorted(signatures.get(~value & ones, []))
            print(f"net functions: {target}: {len(same)} nets equal, {len(inverse)} inverted"
                  + (f" ({', '.join((same + inverse)[:4])})" if same or inverse else ""))
            if value in (0, ones):
                print(f"net functions: {target} is constant on the vectors")
                failed += 1
            out.write(f"dict set function_nets {{{target}}} {{{{{' '.join(same)}}} {{{' '.join(inverse)}}}}}\n")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
