#!/usr/bin/env python3
"""Idle to full-load power and its split"""

import argparse
import os
import sys

OWNERS = ["top", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SLICES = OWNERS[1:]
KINDS = ["sequential", "clock_gate", "combinational"]
SPLIT = ["clock_tree", "clock_buffer", "logic", "repair_buffer"]
PARTS = ["internal", "switching", "leakage", "total"]

# rows of the split table: label, kind, indent
ROWS = [
    ("clock tree", "clock_tree", 0),
    ("clock gates", "clock_gate", 1),
    ("buffers, inverters, muxes", "clock_buffer", 1),
    ("registers", "sequential", 0),
    ("with an enable", "enable_register", 1),
    ("combinational logic", "logic", 0),
    ("repair buffers", "repair_buffer", 1),
    ("standard cells", None, 0),
    ("SRAMs, not in the total", "macro", 0),
]


def fail(message):
    print(f"power_ratio: FAIL, {message}")
    sys.exit(1)


def read(path):
    sums = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "POWER":
            owner, kind = fields[1], fields[2]
            values = dict(zip(fields[3::2], map(float, fields[4::2])))
            sums[(owner, kind)] = values
        elif fields and fields[0] == "REGISTERS":
            values = dict(zip(fields[3::2], map(float, fields[4::2])))
            sums[(fields[1], "enable_register")] = values

    # every owner must have every kind, each with all its parts
    for owner in OWNERS:
        for kind in KINDS + ["macro"] + SPLIT:
            if (owner, kind) not in sums:
                fail(f"{path} has no POWER line for {owner} {kind}")
        if "total" not in sums.get((owner, "enable_register"), {}):
            fail(f"{path} has no REGISTERS line for {owner}")
            needed = PARTS + (["cells"] if kind in SPLIT else [])
            missing = [part for part in needed if part not in sums[(owner, kind)]]
            if missing:
                fail(f"{path} gives no {', '.join(missing)} for {owner} {kind}")

    # The split must account for the same cells and power as the old kinds.
    for owner in OWNERS:
        value = {kind: values["total"] for (o, kind), values in sums.items() if o == owner}
        checks = [
            ("clock gates and combinational", value["clock_gate"] + value["combinational"],
             "clock tree and logic", value["clock_tree"] + value["logic"]),
            ("clock tree", value["clock_tree"], "clock gates and clock buffers",
             value["clock_gate"] + value["clock_buffer"]),
        ]
        for name, left, other, right in checks:
            if abs(left - right) > 1e-4 + 1e-6 * abs(left):
                fail(f"{path}: {owner} {name} {left:.6f} mW against {other} {right:.6f} mW")
        if value["repair_buffer"] > value["logic"] + 1e-6:
            fail(f"{path}: {owner} repair buffers exceed the logic they belong to")
    return sums


def total(sums, owner=None, kind=None, part="total"):
    return sum(values[part] for (o, k), values in sums.items()
               if k in KINDS and (owner is None or o == owner) and (kind is None or k == kind))


def split_value(sums, owners, kind):
    if kind is None:
        return sum(total(sums, owner) for owner in owners)
    return sum(sums[(owner, kind)]["total"] for owner in owners)


parser = argparse.ArgumentParser()
parser.add_argument("full")
parser.add_argument("idle")
parser.add_argument("--limit", type=float, required=True)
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
tsv = ["load\ttest\tkind\ttop_mw\tu_slice0_mw\tslices_mw\ttotal_mw"]
text = ["Power split at the typical corner, mW"]
if args.source:
    text.append(args.source)
for load, test, sums in tests:
    text += ["", f"{'full load' if load == 'full' else 'idle'} (bench test {test})",
             f"{'':34}" + "".join(f"{name:>10}" for name, _ in levels)]
    for label, kind, indent in ROWS:
        values = [split_value(sums, owners, kind) for _, owners in levels]
        text.append(f"{'  ' * indent + label:34}" + "".join(f"{value:10.3f}" for value in values))
        tsv.append("\t".join([load, test, kind or "standard_cells"] + [f"{value:.6f}" for value in values]))
    cells = [sum(sums[(owner, "clock_tree")]["cells"] for owner in owners) for _, owners in levels]
    text.append(f"{'clock tree cells':34}" + "".join(f"{value:10.0f}" for value in cells))
text += ["", "The clock tree holds the clock gates and every other cell, registers apart, that drives",
         "the timer's clock network: buffers, inverters, delay buffers and the top's clock",
         "multiplexers. Registers are the flip-flops and latches, the internal power of their",
         "clock pins included, and those with an enable are given apart. Repair buffers are",
         "the buffers, inverters and delay cells off the clock network. u_slice0 stands for",
         "one slice copy."]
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
if ratio > args.limit:
    print(f"power_ratio: FAIL, idle is {100 * ratio:.1f}% of full load, above {100 * args.limit:.0f}%")
    sys.exit(1)
print(f"power_ratio: pass, idle is {100 * ratio:.1f}% of full load, at most {100 * args.limit:.0f}%")
