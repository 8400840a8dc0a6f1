#!/usr/bin/env python3
"""Unit tests of the transform engine against the bit-exact model"""

import argparse
import os
import shutil
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mig_model as model  # noqa: E402
import schedule_check as schedule  # noqa: E402

BUILD = os.environ.get("TRANSFORM_BUILD", os.path.join(ROOT, "build", "transform"))
SOURCES = ["rtl/mig_twiddle_rom.v", "rtl/mig_complex_mult.v", "rtl/mig_butterfly.v", "rtl/mig_transform.v",
           "tests/unit/transform/tb_mig_transform.sv"]

KIND_COMMAND = 1
KIND_LOAD = 2
KIND_MULT = 3
KIND_END = 4

OP_ABORT = 0
OP_LOAD_TT = 1
OP_ELEM = 3
OP_KZ_INV = 5
OP_X_INV = 6

Q = np.arange(1024)
BANK = (Q ^ (Q >> 1) ^ (Q >> 2)) & 1


def build():
    obj = os.path.join(BUILD, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC",
               "--assert", "-j", "4", "--top-module", "tb_mig_transform", "-Mdir", obj]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    print("building the testbench in %s" % obj, flush=True)
    os.makedirs(obj, exist_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit("build failed")
    return os.path.join(obj, "Vtb_mig_transform")


# Memory images: 2,048 words, W0, W1, A0, A1 of 512 addresses each

def place(memory, words, accumulator):
    """words: 1,024 packed words of one slice array in q order."""
    for q in range(1024):
        memory[1024 * accumulator + 512 * BANK[q] + (q >> 1)] = words[q]


def gather(memory, accumulator):
    return [memory[1024 * accumulator + 512 * BANK[q] + (q >> 1)] for q in range(1024)]


def read_dump_slice(folder, slice_number, name):
    """The model's two bank files of one array as 1,024 words in q order (None where unknown)."""
    banks = []
    for b in range(2):
        with open(os.path.join(folder, "slice%d_%s%d.hex" % (slice_number, name, b))) as handle:
            banks.append([None if "x" in line else int(line, 16) for line in handle.read().split()])
    return [banks[BANK[q]][q >> 1] for q in range(1024)]


class Run:
    def __init__(self, binary, name):
        self.binary = binary
        self.name = name
        self.folder = os.path.join(BUILD, "runs", name)
        os.makedirs(self.folder, exist_ok=True)
        self.events = []
        self.memory = [0] * 2048

    def command(self, cycle, op, scale=0):
        self.events.append((cycle, KIND_COMMAND, (scale << 3) | op, 0))

    def load(self, cycle, bank, addr, data):
        self.events.append((cycle, KIND_LOAD, (bank << 9) | addr, data))

    def mult(self, cycle, value, phase):
        self.events.append((cycle, KIND_MULT, phase, value))

    def run(self, end):
        self.events.append((end, KIND_END, 0, 0))
        self.events.sort(key=lambda event: event[0])
        events_file = os.path.join(self.folder, "events.hex")
        with open(events_file, "w") as handle:
            for cycle, kind, arg, data in self.events:
                handle.write("%08x%02x%06x%016x\n" % (cycle, kind, arg, data))
        init_file = os.path.join(self.folder, "init.hex")
        with open(init_file, "w") as handle:
            handle.write("\n".join("%016x" % word for word in self.memory) + "\n")
        dump_file = os.path.join(self.folder, "dump.hex")
        log_file = os.path.join(self.folder, "run.log")
        access_file = os.path.join(self.folder, "accesses.txt")
        result = subprocess.run([self.binary, "+events=" + events_file, "+init=" + init_file,
                                 "+dump=" + dump_file, "+log=" + log_file, "+accesses=" + access_file],
                                capture_output=True, text=True, cwd=self.folder)
        self.output = result.stdout + result.stderr
        self.done = []
        self.commands = []
        self.products = {}
        self.errors = None
        with open(log_file) as handle:
            for line in handle:
                words = line.split()
                if words[0] == "done":
                    self.done.append(int(words[1]))
                elif words[0] == "command":
                    self.commands.append((int(words[1]), int(words[2])))
                elif words[0] == "product":
                    self.products[int(words[1])] = int(words[2], 16)
                elif words[0] == "errors":
                    self.errors = int(words[1])
        with open(dump_file) as handle:
            self.dump = [int(line, 16) for line in handle.read().split() if not line.startswith("//")]
        if self.errors is None:
            self.errors = 1
            print(self.output[-2000:])
        for line in self.output.splitlines():
            if line.startswith("ERROR"):
                print("    " + line)
        self.accesses = []
        with open(access_file) as handle:
            for line in handle:
                cycle, bank, addr, write = (int(word) for word in line.split())
                q = 2 * addr if BANK[2 * addr] == bank % 2 else 2 * addr + 1
                self.accesses.append((cycle, write, q))
        return self


class Report:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def check(self, label, ok, detail=""):
        status = "pass" if ok else "FAIL"
        text = "%-44s %s  %s" % (label, status, detail)
        print(text, flush=True)
        self.lines.append(text)
        if not ok:
            self.failures += 1


def compare_words(got, expected):
    known = sum(1 for word in expected if word is not None)
    if known < 1024:
        raise SystemExit("expected array has only %d known words" % known)
    return [q for q in range(1024) if got[q] != expected[q]]


def signed16(value):
    value &= 0xFFFF
    return value - 65536 if value >= 32768 else value


# Complex multiplier lent to the interpolator

def test_mult(binary, report, count, seed):
    rng = np.random.default_rng(seed)
    values = rng.integers(-65536, 65536, size=(count, 2))
    phases = rng.integers(0, 256, size=count)
    corners = [(-65536, -65536), (65535, 65535), (-65536, 65535), (65535, -65536), (0, 0)]
    for number, corner in enumerate(corners * 8):
        values[number] = corner
        phases[number] = (number * 32) % 256
    run = Run(binary, "mult")
    for number in range(count):
        value = ((int(values[number, 1]) & 0x1FFFF) << 17) | (int(values[number, 0]) & 0x1FFFF)
        run.mult(20 + number, value, int(phases[number]))
    run.run(40 + count)
    expected = model.sat(model.mul(values, model.TWIDDLE[phases], 15))
    wrong = 0
    for number in range(count):
        product = run.products.get(20 + number)
        got = None if product is None else (signed16(product), signed16(product >> 16))
        if got != (int(expected[number, 0]), int(expected[number, 1])):
            wrong += 1
            if wrong <= 3:
                print("    value %s phase %d: got %s, expected %s" % (values[number], phases[number], got, expected[number]))
    report.check("multiplier, %d random products" % count, wrong == 0 and run.errors == 0,
                 "%d wrong, latency 3" % wrong)


# LOAD_TT of one slice from beats

def load_events(run, beats, slice_number, start, period, spread):
    """beats: list of 128-bit beat data of one angle in link order; returns the first beat cycle."""
    first = None
    sent = 0
    for number, data in enumerate(beats):
        element = number >> 5
        if element & 3 != slice_number:
            continue
        if spread:
            cycle = start + period * number
        else:
            cycle = start + period * sent
        sent += 1
        first = cycle if first is None else first
        line = element >> 2
        b = number & 31
        for half in range(2):
            q = 64 * line + 2 * b + half
            run.load(cycle + half, int(BANK[q]), q >> 1, (data >> (64 * half)) & ((1 << 64) - 1))
    return first


def test_load_tt(binary, report, label, beats, expected, slice_number, phase, spread, garbage_seed):
    run = Run(binary, "load_tt_%s_s%d_p%d" % (label, slice_number, phase))
    rng = np.random.default_rng(garbage_seed)
    run.memory = [int(x) for x in rng.integers(0, 1 << 63, size=2048, dtype=np.int64)]
    before = list(run.memory)
    run.command(10, OP_LOAD_TT)
    first = load_events(run, beats, slice_number, 12 + phase, 3, spread)
    run.run(40000)
    got = gather(run.dump, 0)
    wrong = compare_words(got, expected)
    untouched = run.dump[1024:] == before[1024:]
    cycles = run.done[0] - first if run.done else None
    ok = not wrong and run.errors == 0 and len(run.done) == 1 and untouched
    report.check("LOAD_TT %s slice %d phase %d" % (label, slice_number, phase), ok,
                 "%d words differ, %s cycles from the first beat to done, %d from the command"
                 % (len(wrong), cycles, run.done[0] - run.commands[0][0] if run.done else -1))
    return cycles


# ELEM, KZ_INV and X_INV from a given array

def test_array_command(binary, report, label, op, scale, accumulator, initial, expected):
    run = Run(binary, label.replace(" ", "_"))
    if initial == expected:
        raise SystemExit("%s: the command would not change the array" % label)
    place(run.memory, [0 if word is None else word for word in initial], accumulator)
    other = 1 - accumulator
    rng = np.random.default_rng(abs(hash(label)) % 1000)
    filler = [int(x) for x in rng.integers(0, 1 << 63, size=1024, dtype=np.int64)]
    place(run.memory, filler, other)
    run.command(10, op, scale)
    run.run(12000)
    got = gather(run.dump, accumulator)
    wrong = compare_words(got, expected)
    untouched = gather(run.dump, other) == filler
    cycles = run.done[0] - run.commands[0][0] if run.done else None
    ok = not wrong and run.errors == 0 and len(run.done) == 1 and untouched
    report.check(label, ok, "%d words differ, %s cycles from the command to done" % (len(wrong), cycles))
    return cycles


def case_beats(case):
    with open(os.path.join(ROOT, "tests", "cases", case, "beats.hex")) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    return [int(line[1:], 16) for line in lines[:2048]]


def dump_case(case):
    folder = os.path.join(BUILD, "model", case)
    if not os.path.isdir(os.path.join(folder, "02_a00_tt")):
        print("running the model on %s with bank dumps" % case, flush=True)
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "mig_model.py"),
                        os.path.join(ROOT, "tests", "cases", case), "--dump", folder],
                       check=True, capture_output=True)
    with open(os.path.join(ROOT, "tests", "cases", case, "params.hex")) as handle:
        scale = int(handle.read().split()[1], 16)
    steps = sorted(os.listdir(folder))
    return folder, steps, scale


def step_folder(folder, steps, suffix):
    return os.path.join(folder, [step for step in steps if step.endswith(suffix)][-1])


def test_case(binary, report, case, slices, phases):
    folder, steps, scale = dump_case(case)
    beats = case_beats(case)
    last_angle = [step for step in steps if step.endswith("_interp")][-1]
    for s in slices:
        for phase in phases:
            expected = read_dump_slice(step_folder(folder, steps, "_a00_tt"), s, "W")
            test_load_tt(binary, report, case, beats, expected, s, phase, True, 100 + s)
        test_array_command(binary, report, "ELEM %s slice %d" % (case, s), OP_ELEM, 0, 0,
                           read_dump_slice(step_folder(folder, steps, "_a00_turn"), s, "W"),
                           read_dump_slice(step_folder(folder, steps, "_a00_elem"), s, "W"))
        test_array_command(binary, report, "KZ_INV %s slice %d" % (case, s), OP_KZ_INV, scale & 0x7F, 1,
                           read_dump_slice(os.path.join(folder, last_angle), s, "A"),
                           read_dump_slice(step_folder(folder, steps, "_kzinv"), s, "A"))
        test_array_command(binary, report, "X_INV %s slice %d" % (case, s), OP_X_INV, (scale >> 7) & 0x3F, 1,
                           read_dump_slice(step_folder(folder, steps, "_turn"), s, "A"),
                           read_dump_slice(step_folder(folder, steps, "_xinv"), s, "A"))


# Random data through the model's own transforms

def random_words(rng, count, amplitude):
    return rng.integers(-amplitude, amplitude, size=(4, 1024, 2, 2), endpoint=True)


def test_random(binary, report, seed):
    rng = np.random.default_rng(seed)
    for number, amplitude in enumerate((32767, 3000)):
        engine = model.Engine()
        engine.work = random_words(rng, 1024, amplitude)
        before = engine.work.copy()
        engine.element_transform()
        test_array_command(binary, report, "ELEM random %d" % number, OP_ELEM, 0, 0,
                           model.pack_words(before[0]), model.pack_words(engine.work[0]))
    for number, (scale, amplitude) in enumerate(((0x1FFF, 32767), (0x0000, 400), (0x1A55, 32767), (0x0ADA, 2000))):
        engine = model.Engine(scale=scale)
        engine.acc = random_words(rng, 1024, amplitude)
        before = engine.acc.copy()
        engine.kz_inverse()
        test_array_command(binary, report, "KZ_INV random scale %04x" % scale, OP_KZ_INV, scale & 0x7F, 1,
                           model.pack_words(before[0]), model.pack_words(engine.acc[0]))
        engine = model.Engine(scale=scale)
        engine.acc = random_words(rng, 1024, amplitude)
        before = engine.acc.copy()
        engine.x_inverse()
        test_array_command(binary, report, "X_INV random scale %04x" % scale, OP_X_INV, (scale >> 7) & 0x3F, 1,
                           model.pack_words(before[0]), model.pack_words(engine.acc[0]))

    # Full-scale samples, every beat of the slice back to back at the highest rate
    samples = rng.integers(-32768, 32768, size=(64, 256))
    engine = model.Engine()
    engine.load(samples)
    engine.time_transform()
    beats = []
    for element in range(64):
        for b in range(32):
            data = 0
            for i in range(8):
                data |= (int(samples[element, 8 * b + i]) & 0xFFFF) << (16 * i)
            beats.append(data)
    for s in (0, 3):
        for phase in range(4):
            test_load_tt(binary, report, "random", beats, model.pack_words(engine.work[s]), s, phase, False, 200 + s)


# Every bank access against the model's schedule replay

def replay_accesses(slots):
    replay = schedule.Replay(schedule.spec_bank, "rtl")
    schedule.replay_groups(replay, slots, 3)
    return sorted((event[0], event[1], event[2]) for event in replay.events)


def test_schedule(binary, report):
    transforms = [
        ("ELEM", OP_ELEM, 0, [g for c in range(16) for g in schedule.column_transform_groups(c, False)[0]]),
        ("KZ_INV", OP_KZ_INV, 1, [g for j in range(16) for g in schedule.line_transform_groups(j, False)[0]]),
        ("X_INV", OP_X_INV, 1, [g for c in range(16) for g in schedule.column_transform_groups(c, True)[0]]),
    ]
    for label, op, accumulator, groups in transforms:
        run = Run(binary, "schedule_" + label)
        run.command(10, op, 0x7F)
        run.run(8000)
        got = sorted((cycle - 12, write, q) for cycle, write, q in run.accesses)
        expected = replay_accesses([("transform", group) for group in groups])
        report.check("%s accesses against the schedule replay" % label, got == expected,
                     "%d accesses, %d expected" % (len(got), len(expected)))

    # the replay sends beat n at 3n + p from the first group's start
    beats = [n for n in range(2048)]
    for s in range(4):
        for p in (1, 2, 3):
            run = Run(binary, "schedule_load_s%d_p%d" % (s, p))
            run.command(10, OP_LOAD_TT)
            for number in range(2048):
                element = number >> 5
                if element & 3 == s:
                    for half in range(2):
                        q = 64 * (element >> 2) + 2 * (number & 31) + half
                        run.load(12 + 3 * number + p + half, int(BANK[q]), q >> 1, 0)
            run.run(12000)
            got = sorted((cycle - 12, write, q) for cycle, write, q in run.accesses)
            slots, _ = schedule.load_tt_slots(s, p, 3)
            expected = replay_accesses(slots)
            report.check("LOAD_TT slice %d phase %d accesses against the replay" % (s, p), got == expected,
                         "%d accesses, %d expected" % (len(got), len(expected)))


# ABORT while idle and during LOAD_TT

def test_abort(binary, report):
    run = Run(binary, "abort_idle")
    run.command(10, OP_ABORT)
    run.run(40)
    report.check("ABORT while idle", run.done == [11] and run.errors == 0, "done in cycle %s after the command in 10" % run.done)

    beats = [(0x1111 * (n % 7)) << 32 | n for n in range(2048)]
    for abort_at in (500, 1203, 1800):
        run = Run(binary, "abort_load_%d" % abort_at)
        run.command(10, OP_LOAD_TT)
        load_events(run, beats, 0, 12, 3, False)
        run.events = [event for event in run.events if event[0] < abort_at]
        run.command(abort_at, OP_ABORT)
        run.command(abort_at + 40, OP_ELEM)
        run.run(abort_at + 7000)
        ok = len(run.done) == 2 and run.errors == 0 and run.done[0] - abort_at <= 17
        report.check("ABORT in LOAD_TT at cycle %d, then ELEM" % abort_at, ok,
                     "done %d cycles after ABORT, ELEM done after %s" % (run.done[0] - abort_at if run.done else -1,
                                                                     run.done[1] - abort_at - 40 if len(run.done) > 1 else None))


def main():
    parser = argparse.ArgumentParser(description="Unit tests of the transform engine")
    parser.add_argument("--case", default="frame1", help="model case for the data tests")
    parser.add_argument("--quick", action="store_true", help="one slice and one load phase of the case")
    parser.add_argument("--no-build", action="store_true", help="use the testbench built last time")
    args = parser.parse_args()

    binary = os.path.join(BUILD, "obj", "Vtb_mig_transform") if args.no_build else build()
    report = Report()
    test_mult(binary, report, 3000, 5)
    test_abort(binary, report)
    test_schedule(binary, report)
    if args.quick:
        test_case(binary, report, args.case, [0], [0])
    else:
        test_case(binary, report, args.case, [0, 1, 2, 3], [0, 1, 2, 3])
        test_random(binary, report, 7)
    print("%d checks failed" % report.failures)
    print("PASS" if report.failures == 0 else "FAIL")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
