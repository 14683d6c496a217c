#!/usr/bin/env python3
"""Scan chain trace and shift bench setup"""

import argparse
import json
import re
import sys
from collections import defaultdict

BUFFER_CELLS = re.compile(r"^(BUF|HB\d)")
INVERTER_CELLS = re.compile(r"^INV")
FALLING_CELLS = re.compile(r"^SDFL")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)")
RANGE = re.compile(r"\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]")


def plain(name):
    """Instance or net name without Verilog or odb escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.vectors = {}        # declared vector -> (msb, lsb)
        self.port_order = []
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # (left bits, right bits)


def split_statements(body):
    """Split module text into statements, keeping escaped names whole."""
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end] + " ")
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def expand(expression, module):
    """Bits of a connection expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = split_top_commas(expression[1:-1])
        bits = []
        for part in parts:
            bits += expand(part, module)
        return bits
    constant = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", expression)
    if constant:
        digits = constant.group(2).replace("_", "")
        width = int(constant.group(1))
        return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
    constant = re.match(r"^(\d+)'[hHdD]", expression)
    if constant:
        return ["1'bx"] * int(constant.group(1))
    if expression.startswith("\\"):
        name, _, rest = expression.partition(" ")
        rest = rest.strip()
    else:
        match = re.match(r"^([A-Za-z_][\w$]*)\s*(.*)$", expression)
        if not match:
            return [expression]
        name, rest = match.group(1), match.group(2).strip()
    selection = RANGE.match(rest) if rest else None
    if selection:
        msb = int(selection.group(1))
        lsb = int(selection.group(2)) if selection.group(2) is not None else msb
    elif name in module.vectors:
        msb, lsb = module.vectors[name]
    else:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def split_top_commas(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def parse_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b",
                                 text, flags=re.S):
            module = Module(plain(match.group(1)))
            module.port_order = [plain(port) for port in match.group(2).split(",") if port.strip()]
            for statement in split_statements(match.group(3)):
                parse_statement(statement, module)
            modules[module.name] = module
    return modules


def parse_statement(statement, module):
    words = statement.split(None, 1)
    if not words:
        return
    keyword = words[0]
    rest = words[1] if len(words) > 1 else ""
    if keyword in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
        width = RANGE.match(rest.strip())
        names = rest[width.end():] if width else rest
        msb = lsb = None
        if width:
            msb = int(width.group(1))
            lsb = int(width.group(2)) if width.group(2) is not None else msb
        for name in split_top_commas(names):
            name = plain(name)
            if width:
                module.vectors[name] = (msb, lsb)
            if keyword in ("input", "output", "inout"):
                module.ports[name] = (keyword, msb, lsb)
        return
    if keyword == "assign":
        left, _, right = rest.partition("=")
        module.assigns.append((expand(left, module), expand(right, module)))
        return
    if keyword in ("timescale", "`timescale", "module", "endmodule", "supply0", "supply1"):
        return
    match = re.match(r"^(\\?\S+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                     statement, flags=re.S)
    if not match:
        return
    pins = {}
    for pin, expression in PIN.findall(match.group(3)):
        pins[pin] = expand(expression, module)
    module.instances.append((plain(match.group(1)), plain(match.group(2)), pins))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.views = {}

    def view(self, name):
        """Net connectivity of one module, built on first use."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.assigns:
            for a, b in zip(left, right):
                parent[find(a)] = find(b)

        loads = defaultdict(list)
        drivers = {}
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                sub = self.modules[cell]
                for pin, bits in pins.items():
                    direction, msb, lsb = sub.ports.get(pin, ("input", None, None))
                    names = port_bits(pin, msb, lsb)
                    for port_bit, net in zip(names, bits):
                        if direction == "input":
                            loads[find(net)].append(("module", instance, cell, port_bit))
                        else:
                            drivers[find(net)] = ("module", instance, cell, port_bit)
                continue
            for pin, bits in pins.items():
                if not bits:
                    continue
                net = find(bits[0])
                if pin in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"):
                    drivers[net] = ("cell", instance, cell, pin)
                else:
                    loads[net].append(("cell", instance, cell, pin))

        outputs = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "output":
                for bit in port_bits(port, msb, lsb):
                    outputs.setdefault(find(bit), []).append(bit)

        cells = {instance: (cell, CELL_SUFFIX.sub("", cell), pins)
                 for cell, instance, pins in module.instances}
        view = {"find": find, "loads": loads, "drivers": drivers,
                "outputs": outputs, "cells": cells}
        self.views[name] = view
        return view

    def continuations(self, view, net, parity, seen):
        """Scan continuations of a net through buffers and inverters."""
        found = []
        net = view["find"](net)
        if net in seen:
            return found
        seen.add(net)
        for port in view["outputs"].get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, parity))
        for kind, instance, cell, pin in view["loads"].get(net, []):
            if kind == "module":
                if pin.startswith("scan_in"):
                    found.append(("module", (instance, cell, pin), parity))
                continue
            base = CELL_SUFFIX.sub("", cell)
            pins = view["cells"][instance][2]
            if pin == "SI":
                found.append(("flop", instance, parity))
            elif pin == "A" and (BUFFER_CELLS.match(base) or INVERTER_CELLS.match(base)):
                flip = 1 if INVERTER_CELLS.match(base) else 0
                if "Y" in pins and pins["Y"]:
                    found += self.continuations(view, pins["Y"][0], parity ^ flip, seen)
        return found

    def trace(self, module_name, start, prefix=""):
        """Follow one chain from an input port bit to a scan output port."""
        view = self.view(module_name)
        stages = []
        net = start
        parity = 0
        visited = set()
        while True:
            found = self.continuations(view, net, 0, set())
            if not found:
                return stages, parity, None, f"{prefix}{start}: chain ends at net {net} after {len(stages)} flops"
            if len(found) > 1:
                where = ", ".join(describe(item) for item in found[:4])
                return stages, parity, None, f"{prefix}{start}: chain forks after {len(stages)} flops into {where}"
            kind, target, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                return stages, parity, target, None
            if kind == "module":
                instance, cell, port_bit = target
                inner, inner_parity, inner_out, error = self.trace(
                    cell, port_bit, f"{prefix}{instance}.")
                stages += inner
                parity ^= inner_parity
                if error:
                    return stages, parity, None, error
                net = self.module_output_net(view, instance, inner_out)
                if net is None:
                    return stages, parity, None, f"{prefix}{instance}.{inner_out} is not connected"
                continue
            if target in visited:
                return stages, parity, None, f"{prefix}{start}: chain loops back to {target}"
            visited.add(target)
            cell, base, pins = view["cells"][target]
            output = "QN" if "QN" in pins else "Q"
            parity ^= 1 if output == "QN" else 0
            stages.append({"name": prefix + target, "cell": cell,
                           "falling": bool(FALLING_CELLS.match(base)),
                           "inverting": output == "QN"})
            if not pins.get(output):
                return stages, parity, None, f"{prefix}{target}: {output} is not connected"
            net = pins[output][0]

    def module_output_net(self, view, instance, port_bit):
        for net, driver in view["drivers"].items():
            if driver[0] == "module" and driver[1] == instance and driver[3] == port_bit:
                return net
        return None


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def describe(item):
    kind, target, _ = item
    if kind == "module":
        return f"{target[0]}.{target[2]}"
    return f"{kind} {target}"


def scan_flops(tracer, module_name, prefix=""):
    """Every flop with a scan input and its cell, through the hierarchy."""
    flops = {}
    for cell, instance, pins in tracer.modules[module_name].instances:
        if cell in tracer.modules:
            flops.update(scan_flops(tracer, cell, f"{prefix}{instance}."))
        elif "SI" in pins:
            flops[prefix + instance] = cell
    return flops


def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain\s+(\d+)\s+length\s+(\d+)\s+in\s+(\S+)\s+out\s+(\S+)", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"length": int(header.group(2)), "in": plain(header.group(3)),
                                   "out": plain(header.group(4)), "flops": []}
            elif line.strip() and current is not None:
                chains[current]["flops"].append(plain(line))
    return chains


def latency(stages):
    """Core cycles from a bit driven after a rising edge to its arrival at
    the chain output, counted in half cycles through the stages' edges."""
    half = 0
    for stage in stages:
        wanted = 1 if stage["falling"] else 0
        half += 1
        if half % 2 != wanted:
            half += 1
    return (half + 1) // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="chain report of the stitching step")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--margin", type=int, default=64, help="pattern bits past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", required=True, help="trace result")
    parser.add_argument("--header", required=True, help="bench include with the expectations")
    parser.add_argument("--dut", required=True, help="bench include with the device")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Read the netlists
    modules = parse_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan trace: no module {args.top} in {' '.join(args.netlists)}")
    tracer = Tracer(modules)
    top = modules[args.top]
    print(f"scan trace: {args.top}, {len(top.instances)} instances, "
          f"{len(modules)} modules read")

    # Trace every chain
    problems = []
    traced = []
    for chain in range(args.chains):
        stages, parity, out_port, error = tracer.trace(args.top, f"scan_in[{chain}]")
        if error:
            problems.append(error)
        elif out_port != f"scan_out[{chain}]":
            problems.append(f"scan_in[{chain}] arrives at {out_port}")
        traced.append({"chain": chain, "stages": stages, "parity": parity,
                       "out": out_port, "complete": error is None})
        print(f"scan trace: chain {chain}: {len(stages)} flops, "
              f"{'inverting' if parity else 'non-inverting'}, ends at {out_port or 'nothing'}")

    # Every scan flop on exactly one chain
    all_flops = scan_flops(tracer, args.top)
    placed = defaultdict(int)
    for chain in traced:
        for stage in chain["stages"]:
            placed[stage["name"]] += 1
    left_out = [name for name in all_flops if placed[name] == 0]
    doubled = [name for name, count in placed.items() if count > 1]
    if left_out:
        problems.append(f"{len(left_out)} of {len(all_flops)} scan flops are on no chain, "
                        f"first {left_out[0]}")
    if doubled:
        problems.append(f"{len(doubled)} flops are on two chains, first {doubled[0]}")
    print(f"scan trace: {len(all_flops)} scan flops, {len(left_out)} on no chain")

    # Compare with the stitching report, which then sets the expected lengths
    report = read_report(args.report) if args.report else {}
    block_instances = set(instance for cell, instance, _ in top.instances if cell in modules)

    def stage_of(name):
        cell = all_flops.get(name, "")
        base = CELL_SUFFIX.sub("", cell)
        return {"name": name, "cell": cell, "falling": bool(FALLING_CELLS.match(base)),
                "inverting": True}
    expected = []
    for chain in traced:
        index = chain["chain"]
        if args.report:
            if index not in report:
                problems.append(f"chain {index} is missing from the report")
                expected.append(None)
                continue
            listed = report[index]["flops"]
            if report[index]["length"] != len(listed):
                problems.append(f"report chain {index} claims {report[index]['length']} "
                                f"flops and lists {len(listed)}")

            # A top's report may list only its own flops; the blocks' segments
            # then come from the trace, and their own check covers them
            names = [stage["name"] for stage in chain["stages"]]
            reported = set(name for item in report.values() for name in item["flops"])
            inner = [name for name in names if "." in name and name not in reported
                     and name.split(".", 1)[0] in block_instances]
            if inner:
                names = [name for name in names if name not in set(inner)]
            if names != listed:
                position = next((i for i, (a, b) in enumerate(zip(names, listed)) if a != b),
                                min(len(names), len(listed)))
                problems.append(f"chain {index} differs from the report at flop {position} "
                                f"(netlist {len(names)} flops, report {len(listed)})")
            stages = [stage_of(name) for name in listed] + [stage_of(name) for name in inner]
            parity = chain["parity"] if chain["complete"] else \
                sum(1 for stage in stages if stage["inverting"]) % 2
        elif chain["complete"]:
            stages = chain["stages"]
            parity = chain["parity"]
        else:
            expected.append(None)
            continue
        expected.append({"length": len(stages), "latency": latency(stages), "invert": parity})

    for problem in problems:
        print(f"scan trace: PROBLEM {problem}")

    with open(args.json, "w") as handle:
        json.dump({"top": args.top, "chains": traced, "problems": problems,
                   "expected": expected}, handle, indent=1)

    # Bench includes: the expectations, and the device with its other inputs tied
    with open(args.header, "w") as out:
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write(f"localparam int MARGIN = {args.margin};\n")
        out.write(f"localparam int SEED = {args.seed};\n")
        out.write(f"localparam int TRACE_PROBLEMS = {len(problems)};\n")
        for name, key, missing in (("EXPECTED_LENGTH", "length", -1),
                                   ("EXPECTED_LATENCY", "latency", -1),
                                   ("EXPECTED_INVERT", "invert", 0)):
            values = [str(item[key]) if item else str(missing) for item in expected]
            out.write(f"localparam int {name} [CHAINS] = '{{{', '.join(values)}}};\n")
        longest = max([len(chain["stages"]) for chain in traced] +
                      [item["length"] for item in expected if item])
        out.write(f"localparam int LONGEST = {longest};\n")

    with open(args.dut, "w") as out:
        outputs = [name for name in top.port_order if top.ports[name][0] == "output"]
        for name in outputs:
            if name != "scan_out":
                _, msb, lsb = top.ports[name]
                width = "" if msb is None else f"[{msb}:{lsb}] "
                out.write(f"wire {width}unused_{name};\n")
        out.write(f"{args.top} dut (\n")
        connections = []
        for name in top.port_order:
            direction = top.ports[name][0]
            if name in ("clk", "scan_en", "scan_in", "scan_out", "test_mode"):
                connections.append(f"  .{name} ({name})")
            elif direction == "output":
                connections.append(f"  .{name} (unused_{name})")
            else:
                connections.append(f"  .{name} ('0)")
        out.write(",\n".join(connections) + "\n);\n")
    print(f"scan trace: wrote {args.header}, {args.dut} and {args.json}, {len(problems)} problems")


if __name__ == "__main__":
    main()
