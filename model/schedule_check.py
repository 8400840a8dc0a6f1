#!/usr/bin/env python3
"""Bank schedule replay for the migration engine slices"""

import argparse
import sys
from collections import defaultdict

REV6 = [int("{:06b}".format(i)[::-1], 2) for i in range(64)]

SPLIT_TABLE = [
    [(6, 5), (4, 7)], [(2, 3), (12, 11)], [(10, 13), (14, 9)], [(8, 15), (24, 23)],
    [(22, 25), (26, 21)], [(20, 27), (28, 19)], [(18, 29), (30, 17)], [(16, 31), (48, 47)],
    [(46, 49), (50, 45)], [(44, 51), (52, 43)], [(42, 53), (54, 41)], [(40, 55), (56, 39)],
    [(38, 57), (58, 37)], [(36, 59), (60, 35)], [(34, 61), (62, 33)], [(32, 63), (1,)],
    [(0,)],
]


def spec_bank(q):
    return (q ^ (q >> 1) ^ (q >> 2)) & 1


def low_bank(q):
    return q & 1


BANK_FUNCTIONS = {"spec": spec_bank, "q0": low_bank}


# Build the groups of one stage from its pairs

def stage_groups(pairs, address):
    """pairs: list of (index, partner index) in increasing index order.

    address maps a logical index to the local word q. Returns groups as lists
    of pairs of q. The grouping always uses the specification's bank function,
    because it is what the address generator is built from.
    """
    first = pairs[0]
    same_bank = spec_bank(address(first[0])) == spec_bank(address(first[1]))
    groups = []
    if not same_bank:
        for g in range(0, len(pairs), 2):
            groups.append([pairs[g], pairs[g + 1]])
    else:
        distance = first[1] - first[0]
        bit = 1
        while bit == distance or spec_bank(address(first[0])) == spec_bank(address(first[0] ^ bit)):
            bit <<= 1
        taken = set()
        lookup = {pair[0]: pair for pair in pairs}
        for pair in pairs:
            if pair[0] in taken:
                continue
            other = lookup[pair[0] ^ bit]
            taken.update((pair[0], other[0]))
            groups.append([pair, other])
    return [[(address(a), address(b)) for a, b in group] for group in groups]


def dif_pairs(size, stage):
    half = (size // 2) >> stage
    return [(p, p + half) for p in range(size) if p % (2 * half) < half]


# Group lists of each transform, as lists of word groups (pairs or single words)

def line_transform_groups(line, with_split):
    base = 64 * line
    groups = []
    labels = []
    for stage in range(6):
        pairs = [(w, w + (32 >> stage)) for w in range(64) if w % (64 >> stage) < (32 >> stage)]
        for group in stage_groups(pairs, lambda w: base + w):
            groups.append(group)
            labels.append("stage %d" % stage)
    for g in range(16):
        groups.append([(base + 4 * g, base + 4 * g + 1), (base + 4 * g + 2, base + 4 * g + 3)])
        labels.append("stage 6")
    if with_split:
        for entry in SPLIT_TABLE:
            groups.append([tuple(base + w for w in pair) for pair in entry])
            labels.append("split")
    return groups, labels


def column_word(column, element):
    return 64 * (element >> 2) + 4 * column + (element & 3)


def column_transform_groups(column, bit_reversed):
    groups = []
    labels = []
    for stage in range(6):
        if bit_reversed:
            address = lambda n: column_word(column, REV6[n])
        else:
            address = lambda e: column_word(column, e)
        for group in stage_groups(dif_pairs(64, stage), address):
            groups.append(group)
            labels.append("stage %d" % stage)
    return groups, labels


# Place a group's reads in cycles 0 and 1, one word from each bank a cycle

def group_cycles(group):
    words = [w for pair in group for w in pair]
    banks = ([w for w in words if spec_bank(w) == 0], [w for w in words if spec_bank(w) == 1])
    cycles = [[], []]
    for b in range(2):
        for position, word in enumerate(banks[b]):
            cycles[min(position, 1)].append(word)
    return cycles


class Replay:
    """Bank accesses of one slice with the checks on them."""

    def __init__(self, bank_function, name):
        self.bank = bank_function
        self.name = name
        self.access = defaultdict(list)
        self.pending = {}
        self.events = []
        self.conflicts = []
        self.early = []
        self.count = 0
        self.min_distance = None

    def read(self, cycle, q, group=None, write_cycle=None, producer=None):
        self.events.append((cycle, 0, q, group, write_cycle, producer))

    def write(self, cycle, q, group=None):
        self.events.append((cycle, 1, q, group, None, None))

    def run(self):
        self.events.sort(key=lambda event: (event[0], event[1]))
        producer = {}
        for cycle, kind, q, group, write_cycle, _ in self.events:
            self.count += 1
            key = (cycle, self.bank(q))
            self.access[key].append((kind, q))
            if len(self.access[key]) == 2:
                self.conflicts.append((cycle, self.bank(q), list(self.access[key])))
            if kind == 0:
                pending = self.pending.get(q)
                if pending is not None and pending[0] >= cycle:
                    self.early.append((cycle, q, group, pending[1]))
                if producer.get(q) is not None and group is not None:
                    distance = group - producer[q]
                    if self.min_distance is None or distance < self.min_distance:
                        self.min_distance = distance
                if write_cycle is not None:
                    self.pending[q] = (write_cycle, group)
                    producer[q] = group
            else:
                pending = self.pending.get(q)
                if pending is not None and pending[0] == cycle:
                    del self.pending[q]
                else:
                    producer[q] = group


# Replay a run of transform groups in one slice

def replay_groups(replay, slots, writeback_lag):
    """slots: list of (kind, payload) per group slot; kind is 'transform', 'load' or 'idle'."""
    for slot, (kind, payload) in enumerate(slots):
        start = 4 * slot
        if kind == "transform":
            cycles = group_cycles(payload)
            for offset in range(2):
                for q in cycles[offset]:
                    write_cycle = 4 * (slot + writeback_lag) + 2 + offset
                    replay.read(start + offset, q, group=slot, write_cycle=write_cycle)
                    replay.write(write_cycle, q, group=slot)
        elif kind == "load":
            for offset, pair in enumerate(payload):
                for q in pair:
                    replay.write(start + offset, q, group=slot)
    replay.run()
    return replay


def check_transform(name, groups, bank_function, writeback_lag):
    replay = Replay(bank_function, name)
    replay_groups(replay, [("transform", g) for g in groups], writeback_lag)
    return replay


# Load and time transform of one slice under the distributor's beat timing

def load_tt_slots(slice_number, phase, beat_period):
    arrivals = []
    for beat in range(2048):
        element = beat >> 5
        if element & 3 != slice_number:
            continue
        line = element >> 2
        b = beat & 31
        start = beat_period * beat + phase
        arrivals.append((start, (64 * line + 2 * b, 64 * line + 2 * b + 1), line))

    lines = [line_transform_groups(line, True)[0] for line in range(16)]
    landed = [0] * 16
    buffer = []
    next_arrival = 0
    current = []
    current_line = -1
    slots = []
    writes = []
    while True:
        boundary = 4 * len(slots)

        # Take pairs whose second word is in before the boundary
        while next_arrival < len(arrivals) and arrivals[next_arrival][0] + 1 < boundary:
            buffer.append(arrivals[next_arrival])
            next_arrival += 1
        if not current and current_line + 1 < 16 and landed[current_line + 1] == 32:
            current_line += 1
            current = list(lines[current_line])
        ready = bool(current)
        if len(buffer) >= 2 or (len(buffer) == 1 and not ready):
            taken = buffer[:2]
            buffer = buffer[2:]
            for offset, arrival in enumerate(taken):
                landed[arrival[2]] += 1
                writes.append(boundary + offset)
            slots.append(("load", [arrival[1] for arrival in taken]))
        elif ready:
            slots.append(("transform", current.pop(0)))
        elif current_line == 15:
            break
        else:
            slots.append(("idle", None))

    # Count buffered words cycle by cycle
    changes = defaultdict(int)
    for start, _, _ in arrivals:
        changes[start] += 1
        changes[start + 1] += 1
    for cycle in writes:
        changes[cycle] -= 2
    occupancy = 0
    peak = 0
    for cycle in sorted(changes):
        occupancy += changes[cycle]
        peak = max(peak, occupancy)
    return slots, peak


def check_load_tt(slice_number, phase, beat_period, bank_function, writeback_lag):
    slots, occupancy = load_tt_slots(slice_number, phase, beat_period)
    replay = Replay(bank_function, "load and time transform")
    replay_groups(replay, slots, writeback_lag)
    loads = sum(1 for kind, _ in slots if kind == "load")
    transforms = sum(1 for kind, _ in slots if kind == "transform")
    last = max(event[0] for event in replay.events)
    return replay, occupancy, loads, transforms, last


# Turn of one array: three sub-phases of 256 steps in every slice

def position(k, x):
    return 64 * (k >> 4) + 4 * (k % 16) + x


def check_turn(bank_function, write_lag, read_lag=5, spacing=264):
    """write_lag counts cycles from the remote read of a slot to its local write."""
    replays = [Replay(bank_function, "turn slice %d" % s) for s in range(4)]
    order_faults = []
    port_faults = []
    moved = {}
    read_at = {}
    write_at = {}
    ports = defaultdict(int)
    for phase in (1, 2, 3):
        base = spacing * (phase - 1)
        for s in range(4):
            t = s ^ phase
            for k in range(256):
                issue = base + k
                ports[(issue + 3, t)] += 1
                replays[t].read(issue + read_lag, position(k, s))
                replays[s].write(issue + read_lag + write_lag, position(k, t))
                read_at[(t, position(k, s))] = issue + read_lag
                write_at[(s, position(k, t))] = issue + read_lag + write_lag
                moved[(s, position(k, t))] = (t, position(k, s))
    for key, cycle in write_at.items():
        if read_at.get(key, cycle + 1) >= cycle:
            order_faults.append((key, read_at.get(key), cycle))
    for key, number in ports.items():
        if number > 1:
            port_faults.append(key)

    # Confirm the exchange is the P(k, x) permutation and leaves q mod 4 = s in place
    permutation_ok = True
    for s in range(4):
        for q in range(1024):
            source = moved.get((s, q), (s, q))
            a, b, c = q >> 6, (q >> 2) & 15, q & 3
            if source != (c, 64 * a + 4 * b + s):
                permutation_ok = False
    for replay in replays:
        replay.run()
    last = max(write_at.values())
    return replays, order_faults, port_faults, permutation_ok, last


def coverage_ok(groups, words, stages):
    """Every word is read exactly once per stage."""
    counts = defaultdict(int)
    for group in groups:
        for pair in group:
            for q in pair:
                counts[q] += 1
    return all(counts[q] == stages for q in words) and len(counts) == len(words)


def print_order(groups, labels):
    for number, (group, label) in enumerate(zip(groups, labels)):
        cycles = group_cycles(group)
        text = "  ".join(":".join(str(q) for q in pair) for pair in group)
        print("%4d  %-8s  %-24s  cycle 0 reads %s, cycle 1 reads %s"
              % (number, label, text, cycles[0], cycles[1]))


def report(label, replay, extra=""):
    distance = "-" if replay.min_distance is None else str(replay.min_distance)
    print("%-32s %7d accesses  %4d bank conflicts  %4d early reads  min distance %s groups%s"
          % (label, replay.count, len(replay.conflicts), len(replay.early), distance, extra))
    for cycle, bank, accesses in replay.conflicts[:3]:
        print("    conflict: cycle %d bank %d %s" % (cycle, bank, accesses))
    for cycle, q, group, producer in replay.early[:3]:
        print("    early read: cycle %d word %d by group %s, written by group %s" % (cycle, q, group, producer))
    return len(replay.conflicts) + len(replay.early)


def main():
    parser = argparse.ArgumentParser(description="Replay every bank access of the slice schedule")
    parser.add_argument("--bank", choices=sorted(BANK_FUNCTIONS), default="spec",
                        help="bank function to check against (q0 is deliberately wrong)")
    parser.add_argument("--turn-lag", type=int, default=7,
                        help="cycles from the remote read of a turn slot to its local write")
    parser.add_argument("--writeback-lag", type=int, default=3, help="groups from read to write-back")
    parser.add_argument("--beat-period", type=int, default=3, help="core cycles between load beats")
    parser.add_argument("--print-order", metavar="TRANSFORM", choices=["tt", "elem", "kzinv", "xinv"],
                        help="print the group order of one line or column and exit")
    args = parser.parse_args()
    bank_function = BANK_FUNCTIONS[args.bank]

    if args.print_order:
        if args.print_order in ("tt", "kzinv"):
            groups, labels = line_transform_groups(0, args.print_order == "tt")
        else:
            groups, labels = column_transform_groups(0, args.print_order == "xinv")
        print_order(groups, labels)
        return 0

    print("bank function %s, write-back lag %d groups, turn write %d cycles after the remote read"
          % (args.bank, args.writeback_lag, args.turn_lag))
    failures = 0

    # Replay the transforms that run without loads
    line_words = list(range(1024))
    checks = [
        ("time transform (no load)", [g for line in range(16) for g in line_transform_groups(line, True)[0]], 8),
        ("element transform", [g for c in range(16) for g in column_transform_groups(c, False)[0]], 6),
        ("KZ_INV", [g for line in range(16) for g in line_transform_groups(line, False)[0]], 7),
        ("X_INV", [g for c in range(16) for g in column_transform_groups(c, True)[0]], 6),
    ]
    for label, groups, stages in checks:
        replay = check_transform(label, groups, bank_function, args.writeback_lag)
        covered = coverage_ok(groups, line_words, stages)
        failures += report(label, replay, "  %d groups, %s" % (len(groups), "coverage ok" if covered else "COVERAGE FAULT"))
        failures += 0 if covered else 1

    # Replay loads interleaved with the time transform in every slice
    for phase in range(4):
        for s in range(4):
            replay, occupancy, loads, transforms, last = check_load_tt(
                s, phase, args.beat_period, bank_function, args.writeback_lag)
            extra = "  %d load and %d transform groups, buffer %d words, last write %d" % (loads, transforms, occupancy, last)
            failures += report("LOAD_TT slice %d phase %d" % (s, phase), replay, extra)
            if occupancy > 8:
                print("    buffer overflow: %d words" % occupancy)
                failures += 1

    # Replay the three turn sub-phases
    replays, order_faults, port_faults, permutation_ok, last = check_turn(bank_function, args.turn_lag)
    for s, replay in enumerate(replays):
        failures += report("turn slice %d" % s, replay)
    print("turn: %d writes before the remote read, %d slave port clashes, permutation %s, last write at cycle %d"
          % (len(order_faults), len(port_faults), "ok" if permutation_ok else "WRONG", last))
    failures += len(order_faults) + len(port_faults) + (0 if permutation_ok else 1)

    print("%d faults" % failures)
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
