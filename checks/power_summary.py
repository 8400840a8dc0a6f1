#!/usr/bin/env python3
"""Idle to full-load power and its split"""

import argparse
import math
import os
import sys

OWNERS = ["top", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SLICES = OWNERS[1:]
KINDS = ["sequential", "clock_gate", "combinational"]
SPLIT = ["clock_tree", "clock_buffer", "logic", "repair_buffer"]
PARTS = ["internal", "switching", "leakage", "total"]

# Register groups and clock gates, as the report names them
GROUPS = {
    "REGISTERS": {"enable": "enable_register", "gated": "gated_register", "mux": "mux_register"},
    "GATES": {"register": "register_gate", "unit": "unit_gate"},
}

# rows of the split table: label, kind, indent
ROWS = [
    ("clock tree", "clock_tree", 0),
    ("clock gates", "clock_gate", 1),
    ("register-level gates", "register_gate", 2),
    ("unit gates", "unit_gate", 2),
    ("buffers, inverters, muxes", "clock_buffer", 1),
    ("registers", "sequential", 0),
    ("with an enable", "enable_register", 1),
    ("behind a register-level gate", "gated_register", 1),
    ("with an enable multiplexer", "mux_register", 1),
    ("combinational logic", "logic", 0),
    ("repair buffers", "repair_buffer", 1),
    ("standard cells", None, 0),
    ("SRAMs, not in the total", "macro", 0),
]
COUNTED = ["clock_tree", "clock_gate", "register_gate", "unit_gate", "sequential",
           "enable_register", "gated_register", "mux_register"]


def fail(message):
    print(f"power_ratio: FAIL, {message}")
    sys.exit(1)


def parse(path, number, fields):
    """Give the owner, kind and values of one report line, or fail on any field
    that is not a name and a finite number."""
    if len(fields) < 5 or len(fields) % 2 == 0:
        fail(f"{path} line {number} cannot be read: {' '.join(fields)}")
    owner, kind = fields[1], fields[2]
    if fields[0] in GROUPS:
        if kind not in GROUPS[fields[0]]:
            fail(f"{path} line {number} names no known group: {' '.join(fields)}")
        kind = GROUPS[fields[0]][kind]
    values = {}
    for name, text in zip(fields[3::2], fields[4::2]):
        try:
            value = float(text)
        except ValueError:
            value = math.nan
        if not math.isfinite(value) or name in values:
            fail(f"{path} line {number} cannot be read at {name} {text}")
        values[name] = value
    return owner, kind, values


def read(path):
    sums = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields and fields[0] in ["POWER", *GROUPS]:
            owner, kind, values = parse(path, number, fields)
            if (owner, kind) in sums:
                fail(f"{path} gives {owner} {kind} twice, again at line {number}")
            sums[(owner, kind)] = values

    # every owner must have every kind and group, each with all its parts
    for owner in OWNERS:
        for kind in KINDS + ["macro"] + SPLIT:
            if (owner, kind) not in sums:
                fail(f"{path} has no POWER line for {owner} {kind}")
            missing = [part for part in PARTS + ["cells"] if part not in sums[(owner, kind)]]
            if missing:
                fail(f"{path} gives no {', '.join(missing)} for {owner} {kind}")
        for line, groups in GROUPS.items():
            for label, kind in groups.items():
                if (owner, kind) not in sums:
                    fail(f"{path} has no {line} line for {owner} {label}")
                missing = [part for part in ["cells", "total"] if part not in sums[(owner, kind)]]
                if missing:
                    fail(f"{path} gives no {', '.join(missing)} for {owner} {label} {line.lower()}")

    # The split must account for the same cells and power as the old kinds.
    for owner in OWNERS:
        value = {kind: values["total"] for (o, kind), values in sums.items() if o == owner}
        cells = {kind: values["cells"] for (o, kind), values in sums.items() if o == owner}
        checks = [
            ("clock gates and combinational", value["clock_gate"] + value["combinational"],
             "clock tree and logic", value["clock_tree"] + value["logic"]),
            ("clock tree", value["clock_tree"], "clock gates and clock buffers",
             value["clock_gate"] + value["clock_buffer"]),
            ("clock gates", value["clock_gate"], "register-level and unit gates",
             value["register_gate"] + value["unit_gate"]),
        ]
        for name, left, other, right in checks:
            if abs(left - right) > 1e-4 + 1e-6 * abs(left):
                fail(f"{path}: {owner} {name} {left:.6f} mW against {other} {right:.6f} mW")
        if cells["clock_gate"] != cells["register_gate"] + cells["unit_gate"]:
            fail(f"{path}: {owner} has {cells['clock_gate']:.0f} clock gates against "
                 f"{cells['register_gate'] + cells['unit_gate']:.0f} register-level and unit gates")
        if cells["gated_register"] + cells["mux_register"] > cells["sequential"] \
                or cells["mux_register"] > cells["enable_register"]:
            fail(f"{path}: {owner} register groups exceed the {cells['sequential']:.0f} registers")
        if value["repair_buffer"] > value["logic"] + 1e-6:
            fail(f"{path}: {owner} repair buffers exceed the logic they belong to")
    return sums


def total(sums, owner=None, kind=None, part="total"):
    return sum(values[part] for (o, k), values in sums.items()
               if k in KINDS and (owner is None or o == owner) and (kind is None or k == kind))


def split_value(sums, owners, kind, part="total"):
    if kind is None:
        return sum(total(sums, owner) for owner in owners)
    return sum(sums[(owner, kind)][part] for owner in owners)


parser = argparse.ArgumentParser()
parser.add_argument("full")
parser.add_argument("idle")
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--full-limit", type=float, help="highest full-load power in mW")
parser.add_argument("--idle-test", default="idle")
parser.add_argument("--source", default="")
parser.add_argument("--out", help="folder for power_split.tsv and power_split.txt")
args = parser.parse_args()

full, idle = read(args.full), read(args.idle)

# standard cells by owner and kind
print("power_ratio: standard cells at the typical corner, mW")
print(f"power_ratio: {'':24} {'full load':>10} {'idle':>10}")
for owner in OWNERS:
    for kind in KINDS:
        print(f"power_ratio: {owner:9} {kind:14} {total(full, owner, kind):10.3f} {total(idle, owner, kind):10.3f}")
for part in ["internal", "switching", "leakage"]:
    print(f"power_ratio: all {part:20} {total(full, part=part):10.3f} {total(idle, part=part):10.3f}")
full_total, idle_total = total(full), total(idle)
if full_total <= 0:
    fail(f"the full-load standard-cell power is {full_total:.3f} mW")
ratio = idle_total / full_total
print(f"power_ratio: {'total':24} {full_total:10.3f} {idle_total:10.3f}")
ranked = sorted(((total(idle, o, k), o, k) for o in OWNERS for k in KINDS), reverse=True)
print("power_ratio: idle power is led by " + ", ".join(
    f"{owner} {kind} {value:.3f} mW ({100 * value / idle_total:.0f}%)" for value, owner, kind in ranked[:3]))

# split by level, for both tests
levels = [("top", ["top"]), ("u_slice0", ["u_slice0"]), ("4 slices", SLICES), ("total", OWNERS)]
tests = [("full", "workload", full), ("idle", args.idle_test, idle)]
tsv = ["load\ttest\tkind\tunit\ttop\tu_slice0\tslices\ttotal"]
text = ["Power split at the typical corner, mW"]
if args.source:
    text.append(args.source)
for load, test, sums in tests:
    text += ["", f"{'full load' if load == 'full' else 'idle'} (bench test {test})",
             f"{'':34}" + "".join(f"{name:>10}" for name, _ in levels)]
    for label, kind, indent in ROWS:
        values = [split_value(sums, owners, kind) for _, owners in levels]
        text.append(f"{'  ' * indent + label:34}" + "".join(f"{value:10.3f}" for value in values))
        tsv.append("\t".join([load, test, kind or "standard_cells", "mW"] + [f"{value:.6f}" for value in values]))

# cell counts, which both tests share
text += ["", "cells"]
for label, kind, indent in ROWS:
    if kind in COUNTED:
        values = [split_value(full, owners, kind, "cells") for _, owners in levels]
        text.append(f"{'  ' * indent + label:34}" + "".join(f"{value:10.0f}" for value in values))
        tsv.append("\t".join(["full", "workload", kind, "cells"] + [f"{value:.0f}" for value in values]))
text += ["", "The clock tree holds the clock gates and every other cell, registers apart, that drives",
         "the timer's clock network: buffers, inverters, delay buffers and the top's clock",
         "multiplexers. A register-level gate is a gate that synthesis added and that clocks",
         "registers alone. Unit gates are the gates written in the RTL and any gate that",
         "clocks further gates, an SRAM or a port. Registers are the flip-flops and latches, the",
         "internal power of their clock pins included. Those with an enable are named so by",
         "synthesis, whether a gate or a multiplexer holds them. A register is behind a",
         "register-level gate when the first gate on its clock, through buffers and inverters,",
         "is one. Those with an enable and no such gate keep their multiplexer. Repair buffers",
         "are the buffers, inverters and delay cells off the clock network. u_slice0 stands",
         "for one slice copy."]
for line in text:
    print(f"power_ratio: {line}" if line else "power_ratio:")
if args.out:
    with open(os.path.join(args.out, "power_split.tsv"), "w") as handle:
        handle.write("\n".join(tsv) + "\n")
    with open(os.path.join(args.out, "power_split.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"power_ratio: split written to {os.path.join(args.out, 'power_split.tsv')} and power_split.txt")

# the judged figure
print(f"FIGURE power_full_mw {full_total:.3f}")
print(f"FIGURE power_idle_mw {idle_total:.3f}")
print(f"FIGURE power_idle_ratio {ratio:.4f}")
failed = False
if args.full_limit is not None:
    if full_total > args.full_limit:
        print(f"power_ratio: FAIL, full load takes {full_total:.3f} mW, above {args.full_limit:g} mW")
        failed = True
    else:
        print(f"power_ratio: full load takes {full_total:.3f} mW, at most {args.full_limit:g} mW")
if ratio > args.limit:
    print(f"power_ratio: FAIL, idle is {100 * ratio:.1f}% of full load, above {100 * args.limit:.0f}%")
    sys.exit(1)
if failed:
    sys.exit(1)
print(f"power_ratio: pass, idle is {100 * ratio:.1f}% of full load, at most {100 * args.limit:.0f}%")
