#!/usr/bin/env python3
"""Scan chain trace through gate-level netlists."""

import argparse
import re
import sys

# cells that pass the scan path on
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.sinks = {}


def expand(expression, width):
    """Split a connection into single-bit net names, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in split_concat(expression[1:-1])]
    if width > 1:
        return [f"{expression}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [expression]


def split_concat(text):
    parts, current = [], ""
    escaped = False
    for char in text:
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == "," and not escaped:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def read_netlist(path, modules):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in split_statements(body):
            declaration = re.match(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                for name in declaration.group(5).split(","):
                    module.ports[name.strip()] = (declaration.group(1), width)
                continue
            if re.match(r"^\s*(wire|reg|assign|supply[01])\b", statement):
                if statement.strip().startswith("assign"):
                    raise SystemExit(f"scan_chains: {path} has an assign, which the trace does not follow: {statement.strip()[:80]}")
                continue
            instance = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
                    pins[pin.group(1)] = pin.group(2)
                module.instances[normal(instance.group(2))] = (instance.group(1), pins)
        modules[module.name] = module
    return modules


def split_statements(body):
    statements, current = [], ""
    escaped = False
    for char in body:
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == ";" and not escaped:
            statements.append(current)
            current = ""
        else:
            current += char
    return statements


def connect(module, modules):
    """Index every input pin by the net on it, bit by bit."""
    module.sinks = {}
    module.outputs = {}
    for name, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        for pin, expression in pins.items():
            width = child.ports[pin][1] if child and pin in child.ports else 1
            nets = expand(expression, width)
            for position, net in enumerate(nets):
                bit = f"{pin}[{width - 1 - position}]" if width > 1 else pin
                module.outputs.setdefault(name, {})[bit] = normal(net)
                module.sinks.setdefault(normal(net), []).append((name, bit))


def next_stops(module, net, inverted, lengths):
    """Follow a net through buffers and inverters to the scan inputs it reaches."""
    stops, frontier, seen = [], [(net, inverted)], set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            stops.append(("port", net, None, inverted))
        for name, pin in module.sinks.get(net, []):
            cell = module.instances[name][0]
            outputs = module.outputs[name]
            if pin == "SCD":
                stops.append(("flop", name, outputs["Q"], inverted))
            elif pin == "A" and BUFFER.match(cell):
                frontier.append((outputs["X"], inverted))
            elif pin == "A" and INVERTER.match(cell):
                frontier.append((outputs["Y"], not inverted))
            elif pin.startswith("scan_in[") and cell in lengths:
                index = pin[len("scan_in["):-1]
                stops.append(("block", f"{name}/scan_in[{index}]", outputs[f"scan_out[{index}]"], inverted))
    return stops


def trace(module, chain, lengths):
    """Walk one chain from its scan_in port to its scan_out port."""
    net, inverted = f"scan_in[{chain}]", False
    length, path, first = 0, [], None
    while True:
        stops = next_stops(module, net, inverted, lengths)
        if len(stops) != 1:
            where = ", ".join(stop[1] for stop in stops) or "nothing"
            return None, f"chain {chain} reaches {where} after {length} flops, from net {net}"
        kind, name, net, inverted = stops[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"chain {chain} ends on {name}"
            return (length, inverted, path, first), None
        if kind == "flop":
            length += 1
            first = first or name
        else:
            cell = module.instances[name.split("/")[0]][0]
            index = int(name.rsplit("[", 1)[1][:-1])
            block_length = lengths[cell].get(index)
            if block_length is None:
                return None, f"chain {chain} enters {name}, whose chain {index} is broken"
            length += block_length
            path.append(name)
        if length > 1_000_000:
            return None, f"chain {chain} loops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, blocks first")
    parser.add_argument("--block", action="append", default=[], help="module traced first and entered at the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", help="file for the lengths of the top's chains")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    lengths = {}
    broken = 0
    for name in args.block + [args.top]:
        if name not in modules:
            print(f"scan_chains: FAIL, no module {name} in {', '.join(args.netlist)}")
            return 1
        module = modules[name]
        connect(module, modules)
        width = module.ports.get("scan_in", (None, 0))[1]
        lengths[name] = {}
        for chain in range(width):
            found, problem = trace(module, chain, lengths)
            if problem:
                broken += 1
                print(f"scan_chains: FAIL {name} {problem}")
                continue
            length, inverted, path, first = found
            lengths[name][chain] = length
            through = f" through {', '.join(path)}" if path else ""
            print(f"scan_chains: {name} chain {chain}: {length} flops{through}"
                  f"{', inverted' if inverted else ''}")
            if inverted:
                broken += 1
                print(f"scan_chains: FAIL {name} chain {chain} inverts the pattern")

    if args.out:
        with open(args.out, "w") as handle:
            for chain, length in sorted(lengths[args.top].items()):
                handle.write(f"{chain} {length}\n")
    print(f"scan_chains: {len(lengths[args.top])} chains of {args.top} traced, {broken} broken")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
