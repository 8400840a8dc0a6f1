#!/usr/bin/env python3
"""Pin activity from net activity, for read_saif."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import expand, normal, read_netlist  # noqa: E402


def read_saif(path):
    """Net activity by scope, and the header lines."""
    header, scopes, stack, blocks = [], {}, [], []
    entry = re.compile(r"\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)\)$")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                stack.append(unescape(stripped.split(None, 1)[1]))
                blocks.append("instance")
            elif not blocks:
                if not scopes:
                    header.append(line.rstrip("\n"))
            elif stripped == "(NET" or stripped == "(PORT":
                blocks.append("net")
            elif stripped == ")":
                if blocks.pop() == "instance":
                    stack.pop()
            else:
                match = entry.match(stripped)
                if match:
                    scope = scopes.setdefault("/".join(stack), {})
                    scope[unescape(match.group(1))] = tuple(int(match.group(index)) for index in range(2, 6))
    return header, scopes


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# read_saif takes escaped brackets, and other characters only as they are
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_nets(module, modules):
    """Each instance's pins with the single-bit net on each."""
    for name, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        bits = {}
        for pin, expression in pins.items():
            width = child.ports[pin][1] if child and pin in child.ports else 1
            for position, net in enumerate(expand(expression, width)):
                bit = f"{pin}[{width - 1 - position}]" if width > 1 else pin
                bits[bit] = normal(net)
        yield name, cell, bits


def write_scope(out, module, modules, scopes, scope, counts):
    nets = scopes.get(scope, {})
    for name, cell, bits in pin_nets(module, modules):
        child = modules.get(cell)
        if child is not None:
            out.write(f"(INSTANCE {escape(name)}\n")
            write_scope(out, child, modules, scopes, f"{scope}/{name}", counts)
            out.write(")\n")
            continue
        rows = []
        for pin, net in bits.items():
            activity = nets.get(net)
            if activity is None:
                counts["missing"] += 1
                continue
            rows.append(f"({escape(pin)} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) (TC {activity[3]}))")
        counts["pins"] += len(rows)
        if rows:
            out.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
    # the module's own ports, which read_saif takes as the scope's pins
    rows = []
    for port, (direction, width) in module.ports.items():
        for bit in range(width):
            net = f"{port}[{bit}]" if width > 1 else port
            if net in nets:
                activity = nets[net]
                rows.append(f"({escape(net)} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) (TC {activity[3]}))")
    if rows:
        out.write("(NET\n" + "\n".join(rows) + "\n)\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="net activity as the simulator wrote it")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the top in the SAIF, with /")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, scopes = read_saif(args.saif)
    if args.scope not in scopes:
        print(f"power_saif: FAIL, no nets under {args.scope} in {args.saif}")
        return 1
    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    counts = {"pins": 0, "missing": 0}
    with open(args.out, "w") as out:
        out.write("\n".join(header) + "\n")
        levels = args.scope.split("/")
        for level in levels:
            out.write(f"(INSTANCE {escape(level)}\n")
        write_scope(out, modules[args.top], modules, scopes, args.scope, counts)
        out.write(")\n" * len(levels) + ")\n")
    total = counts["pins"] + counts["missing"]
    print(f"power_saif: {counts['pins']} of {total} cell pins given activity "
          f"({100.0 * counts['pins'] / max(total, 1):.1f}%), {counts['missing']} on nets the simulation did not record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
