#!/usr/bin/env python3
"""Plane-wave migration engine reference model"""

import argparse
import math
import os
import sys
import time

import numpy as np

LINES = 16
WORDS = 1024
SLICES = 4
BEATS_PER_ANGLE = 2048
IMAGE_BEATS = 4096


def rev(value, bits):
    out = 0
    for _ in range(bits):
        out = (out << 1) | (value & 1)
        value >>= 1
    return out


REV6 = np.array([rev(i, 6) for i in range(64)], dtype=np.int64)
REV7 = np.array([rev(i, 7) for i in range(128)], dtype=np.int64)


# Build the twiddle and reciprocal tables

def twiddle_tables():
    cos_table = [min(32767, math.floor(32768 * math.cos(2 * math.pi * k / 256) + 0.5)) for k in range(128)]
    sin_table = [min(32767, math.floor(32768 * math.sin(2 * math.pi * k / 256) + 0.5)) for k in range(128)]
    return cos_table, sin_table


COS, SIN = twiddle_tables()
TWIDDLE = np.zeros((256, 2), dtype=np.int64)
for _k in range(256):
    if _k < 128:
        TWIDDLE[_k] = (COS[_k], -SIN[_k])
    else:
        TWIDDLE[_k] = (-COS[_k - 128], SIN[_k - 128])

# Round half up in integers, so the table needs no floating point
RECIP = np.array([min(65535, (2 * 65536 + (2 * i + 1)) // (2 * (2 * i + 1))) for i in range(128)], dtype=np.int64)


# Count saturation events per step

class SatCounter:
    def __init__(self):
        self.step = "none"
        self.counts = {}

    def add(self, number):
        if number:
            self.counts[self.step] = self.counts.get(self.step, 0) + int(number)


SATURATION = SatCounter()


def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x):
    clipped = np.clip(x, -32768, 32767)
    SATURATION.add(np.count_nonzero(clipped != x))
    return clipped


def mul(z, w, n):
    zr, zi = z[..., 0], z[..., 1]
    wr, wi = w[..., 0], w[..., 1]
    return np.stack((rnd(zr * wr - zi * wi, n), rnd(zr * wi + zi * wr, n)), axis=-1)


def conj(z):
    return np.stack((z[..., 0], -z[..., 1]), axis=-1)


# Radix-2 DIF stage along axis -2 of a (..., N, 2) array

def dif_stage(points, stage, size, inverse, scaled):
    half = (size // 2) >> stage
    shift = 1 if size == 128 else 2
    upper = np.array([p for p in range(size) if p % (2 * half) < half], dtype=np.int64)
    twiddle = TWIDDLE[((upper % half) << stage) << shift]
    if inverse:
        twiddle = conj(twiddle)
    a = points[..., upper, :]
    b = points[..., upper + half, :]
    if scaled:
        top = sat(rnd(a + b, 1))
        bottom = sat(mul(a - b, twiddle, 16))
    else:
        top = sat(a + b)
        bottom = sat(mul(a - b, twiddle, 15))
    points[..., upper, :] = top
    points[..., upper + half, :] = bottom


# Split a 128-point complex line into bins 0..127 of the real transform

SPLIT_K = np.arange(65, dtype=np.int64)
SPLIT_M = (128 - SPLIT_K) % 128


def split(points):
    """points: (..., 128, 2) in point order, bin r at point position rev7(r)."""
    zk = points[..., REV7[SPLIT_K], :]
    zm = points[..., REV7[SPLIT_M], :]
    total = np.stack((zk[..., 0] + zm[..., 0], zk[..., 1] - zm[..., 1]), axis=-1)
    diff = np.stack((zk[..., 0] - zm[..., 0], zk[..., 1] + zm[..., 1]), axis=-1)
    wr = TWIDDLE[SPLIT_K, 0]
    wi = TWIDDLE[SPLIT_K, 1]
    product = np.stack((-(diff[..., 0] * wi + diff[..., 1] * wr), diff[..., 0] * wr - diff[..., 1] * wi), axis=-1)
    first = sat(rnd(total * 32768 - product, 17))
    second = rnd(total * 32768 + product, 17)
    second = sat(np.stack((second[..., 0], -second[..., 1]), axis=-1))
    points[..., REV7[SPLIT_K], :] = first
    mirrored = slice(1, 64)
    points[..., REV7[SPLIT_M[mirrored]], :] = second[..., mirrored, :]


# Time transform of (..., 128, 2) point arrays in place

def time_transform(points):
    for stage in range(7):
        dif_stage(points, stage, 128, inverse=False, scaled=True)
    split(points)


class Engine:
    """Four slices, each with working (W) and accumulator (A) arrays of 1,024 words.

    A word is held as (2 values, re/im) in int64. The accumulator starts
    unknown and carries a written mask so that dumps show it as x.
    """

    def __init__(self, scale=0x1FFF, dump_dir=None):
        self.work = np.zeros((SLICES, WORDS, 2, 2), dtype=np.int64)
        self.acc = np.zeros((SLICES, WORDS, 2, 2), dtype=np.int64)
        self.work_known = np.zeros((SLICES, WORDS), dtype=bool)
        self.acc_known = np.zeros((SLICES, WORDS), dtype=bool)
        self.scale = scale
        self.dump_dir = dump_dir
        self.step_number = 0
        self.stepper_cache = {}

    # Store element records in line layout

    def load(self, samples):
        """samples: (64, 256) int array, element-major."""
        samples = np.asarray(samples, dtype=np.int64)
        words = samples.reshape(64, 64, 2, 2)
        for element in range(64):
            s = element & 3
            j = element >> 2
            self.work[s, 64 * j:64 * j + 64] = words[element]
            self.work_known[s, 64 * j:64 * j + 64] = True

    def time_transform(self):
        points = self.work.reshape(SLICES, LINES, 128, 2)
        time_transform(points)

    # Exchange P(k, x) words between slices, both directions alike

    @staticmethod
    def turn_array(array):
        shape = array.shape
        blocks = array.reshape((SLICES, 16, 16, 4) + shape[2:])
        return np.ascontiguousarray(np.swapaxes(blocks, 0, 3)).reshape(shape)

    def turn(self, accumulator=False):
        if accumulator:
            self.acc = self.turn_array(self.acc)
            self.acc_known = self.turn_array(self.acc_known)
        else:
            self.work = self.turn_array(self.work)
            self.work_known = self.turn_array(self.work_known)

    # View a slice array in column layout as (slice, column, element, 2, 2)

    @staticmethod
    def columns(array):
        blocks = array.reshape(SLICES, 16, 16, 4, 2, 2)
        return np.ascontiguousarray(blocks.transpose(0, 2, 1, 3, 4, 5)).reshape(SLICES, 16, 64, 2, 2)

    @staticmethod
    def uncolumns(cols):
        blocks = cols.reshape(SLICES, 16, 16, 4, 2, 2)
        return np.ascontiguousarray(blocks.transpose(0, 2, 1, 3, 4, 5)).reshape(SLICES, WORDS, 2, 2)

    def element_transform(self):
        cols = self.columns(self.work)
        points = np.moveaxis(cols, 2, 3)
        points = np.ascontiguousarray(points)
        for stage in range(6):
            dif_stage(points, stage, 64, inverse=False, scaled=True)
        self.work = self.uncolumns(np.moveaxis(points, 3, 2))

    # Stolt stepper of one line

    def stepper(self, coef_a, coef_b, phase0, phase_step, kxs):
        key = (coef_a, coef_b, phase0, phase_step, kxs)
        if key in self.stepper_cache:
            return self.stepper_cache[key]
        q = (coef_b * kxs * kxs) & 0xFFFFFFFF
        dq = coef_a
        i = 0
        isq = 0
        inext = 256
        phase = phase0
        kz = 0
        emits = []
        cycles = 0
        while kz < 128:
            cycles += 1
            if i < 127 and inext <= q:
                i += 1
                isq = inext
                inext = inext + (2 * i + 1) * 256
                phase = (phase + phase_step) & 0xFFFF
            else:
                emits.append((i, q - isq, phase, q >= 128 * 128 * 256))
                q = (q + dq) & 0xFFFFFFFF
                dq = dq + 2 * coef_a
                kz += 1
        result = (np.array(emits, dtype=np.int64), cycles)
        self.stepper_cache[key] = result
        return result

    def interpolate(self, params, first):
        coef_a, coef_b, phase0, phase_step = params
        self.max_stepper_cycles = 0
        for s in range(SLICES):
            for j in range(LINES):
                kx = int(REV6[4 * j + s])
                kxs = kx - 64 if kx >= 32 else kx
                line = self.work[s, 64 * j:64 * j + 64]
                source = np.concatenate((line[REV6, 0], line[REV6, 1]), axis=0)
                emits, cycles = self.stepper(coef_a, coef_b, phase0, phase_step, kxs)
                self.max_stepper_cycles = max(self.max_stepper_cycles, cycles)
                index = emits[:, 0]
                offset = emits[:, 1]
                phase = emits[:, 2]
                zero = emits[:, 3].astype(bool)
                a = source[index]
                b = np.zeros_like(a)
                inside = index < 127
                b[inside] = source[index[inside] + 1]
                frac = np.minimum(65535, (offset * RECIP[index]) >> 8)
                value = sat(a + rnd((b - a) * frac[:, None], 16))
                out = sat(mul(value, TWIDDLE[phase >> 8], 15))
                out[zero] = 0
                words = out.reshape(64, 2, 2)
                rows = slice(64 * j, 64 * j + 64)
                if first:
                    self.acc[s, rows] = words
                else:
                    self.acc[s, rows] = sat(self.acc[s, rows] + words)
                self.acc_known[s, rows] = True

    def kz_inverse(self):
        points = self.acc.reshape(SLICES, LINES, 128, 2)
        for stage in range(7):
            dif_stage(points, stage, 128, inverse=True, scaled=bool((self.scale >> stage) & 1))

    def x_inverse(self):
        cols = self.columns(self.acc)
        points = np.ascontiguousarray(np.moveaxis(cols, 2, 3))
        logical = np.ascontiguousarray(points[..., REV6, :])
        for stage in range(6):
            dif_stage(logical, stage, 64, inverse=True, scaled=bool((self.scale >> (7 + stage)) & 1))
        points[..., REV6, :] = logical
        self.acc = self.uncolumns(np.moveaxis(points, 3, 2))

    # Read the image in beat order as (4096, 2, 2)

    def image(self):
        beat = np.arange(IMAGE_BEATS)
        x = beat >> 6
        m = REV6[beat & 63]
        s = m & 3
        q = 64 * (x >> 2) + 4 * (m >> 2) + (x & 3)
        return self.acc[s, q]

    # Write every slice's banks after a step

    def dump(self, label):
        self.step_number += 1
        if not self.dump_dir:
            return
        folder = os.path.join(self.dump_dir, "%02d_%s" % (self.step_number, label))
        os.makedirs(folder, exist_ok=True)
        q = np.arange(WORDS)
        bank = (q ^ (q >> 1) ^ (q >> 2)) & 1
        for s in range(SLICES):
            for array, known, name in ((self.work, self.work_known, "W"), (self.acc, self.acc_known, "A")):
                packed = pack_words(array[s])
                for b in range(2):
                    lines = []
                    for index in np.nonzero(bank == b)[0]:
                        lines.append("%016x" % (int(packed[index]) & 0xFFFFFFFFFFFFFFFF) if known[s, index] else "x" * 16)
                    with open(os.path.join(folder, "slice%d_%s%d.hex" % (s, name, b)), "w") as handle:
                        handle.write("\n".join(lines) + "\n")

    def step(self, label, action, *args):
        SATURATION.step = label.split("_", 1)[-1] if label.startswith("a") else label
        action(*args)
        self.dump(label)


def pack_words(words):
    """(..., 2, 2) int values to 64-bit words in the specification's word format."""
    parts = (np.asarray(words, dtype=np.int64).reshape(words.shape[:-2] + (4,)) & 0xFFFF).astype(np.uint64)
    packed = parts[..., 0] | (parts[..., 1] << 16) | (parts[..., 2] << 32) | (parts[..., 3] << 48)
    return [int(v) for v in packed.reshape(-1)]


def to_signed(value):
    return value - 65536 if value >= 32768 else value


# Run one frame: angles of (samples, params), scale, optional dump folder

def run_frame(angles, scale, dump_dir=None, stats=None):
    SATURATION.counts = {}
    engine = Engine(scale=scale, dump_dir=dump_dir)
    max_cycles = 0
    for number, (samples, params) in enumerate(angles):
        tag = "a%02d_" % number
        engine.step(tag + "load", engine.load, samples)
        engine.step(tag + "tt", engine.time_transform)
        engine.step(tag + "turn", engine.turn)
        engine.step(tag + "elem", engine.element_transform)
        engine.step(tag + "turnback", engine.turn)
        engine.step(tag + "interp", engine.interpolate, params, number == 0)
        max_cycles = max(max_cycles, engine.max_stepper_cycles)
    accumulator = engine.acc.copy()
    engine.step("kzinv", engine.kz_inverse)
    engine.step("turn", engine.turn, True)
    engine.step("xinv", engine.x_inverse)
    if stats is not None:
        stats["saturation"] = dict(SATURATION.counts)
        stats["stepper_cycles"] = max_cycles
        stats["accumulator"] = accumulator
    return engine.image()


def tail_only(accumulator, scale):
    """Frame tail on a given accumulator, for choosing SCALE."""
    engine = Engine(scale=scale)
    engine.acc = accumulator.copy()
    engine.kz_inverse()
    engine.turn(True)
    engine.x_inverse()
    return engine.image()


# Read a case folder written by gen_cases.py

def read_case(folder):
    with open(os.path.join(folder, "params.hex")) as handle:
        registers = [int(line, 16) for line in handle.read().split()]
    ctrl, scale = registers[0], registers[1]
    count = ((ctrl >> 4) & 15) + 1
    with open(os.path.join(folder, "beats.hex")) as handle:
        beats = [line.strip() for line in handle if line.strip()]
    if len(beats) != count * BEATS_PER_ANGLE:
        raise ValueError("%s: %d beats for %d angles" % (folder, len(beats), count))
    angles = []
    for number in range(count):
        stolt = registers[2 + 2 * number]
        phase = registers[3 + 2 * number]
        params = (stolt & 0xFFFF, stolt >> 16, phase & 0xFFFF, phase >> 16)
        samples = np.zeros((64, 256), dtype=np.int64)
        for index in range(BEATS_PER_ANGLE):
            line = beats[number * BEATS_PER_ANGLE + index]
            flags = int(line[0], 16)
            expect = (2 if number == 0 and index == 0 else 0) | (1 if index == BEATS_PER_ANGLE - 1 else 0)
            if flags != expect:
                raise ValueError("%s: beat %d has flags %x" % (folder, index, flags))
            data = int(line[1:], 16)
            element = index >> 5
            base = 8 * (index & 31)
            for i in range(8):
                samples[element, base + i] = to_signed((data >> (16 * i)) & 0xFFFF)
        angles.append((samples, params))
    return angles, scale


def image_lines(image):
    return ["%016x" % (int(word) & 0xFFFFFFFFFFFFFFFF) for word in pack_words(image)]


# Compare the fixed-point transforms with floating point

def float_chain(angles, scale):
    accumulator = np.zeros((64, 128), dtype=complex)
    for samples, (coef_a, coef_b, phase0, phase_step) in angles:
        spectrum = np.fft.rfft(np.asarray(samples, dtype=float), axis=1)[:, :128] / 256
        spectrum = np.fft.fft(spectrum, axis=0) / 64
        engine = Engine()
        for kx in range(64):
            kxs = kx - 64 if kx >= 32 else kx
            emits, _ = engine.stepper(coef_a, coef_b, phase0, phase_step, kxs)
            source = np.append(spectrum[kx], 0)
            i = emits[:, 0]
            position = emits[:, 1] / (256.0 * (2 * i + 1))
            value = source[i] + (source[i + 1] - source[i]) * position
            out = value * np.exp(-2j * np.pi * emits[:, 2] / 65536)
            out[emits[:, 3].astype(bool)] = 0
            accumulator[kx] += out
    kz_gain = 128.0 / 2 ** bin(scale & 0x7F).count("1")
    x_gain = 64.0 / 2 ** bin((scale >> 7) & 0x3F).count("1")
    image = np.fft.ifft(accumulator, axis=1) * kz_gain
    image = np.fft.ifft(image, axis=0) * x_gain
    return image


def self_check(angles=None, scale=0x1FFF):
    print("self-check: time transform and split against rfft / 256")
    rng = np.random.default_rng(1)
    records = [rng.integers(-23000, 23001, size=(64, 256)),
               rng.integers(-2000, 2000, size=(64, 256)),
               np.round(20000 * np.sin(2 * np.pi * 37.3 * np.arange(256) / 256))[None, :].repeat(64, 0)]
    if angles:
        records.append(angles[0][0])
    worst = 0.0
    SATURATION.counts = {}
    for number, record in enumerate(records):
        record = np.asarray(record, dtype=np.int64)
        points = record.reshape(64, 128, 2).copy()
        time_transform(points)
        fixed = points[:, REV7[np.arange(128)], :]
        fixed = fixed[..., 0] + 1j * fixed[..., 1]
        exact = np.fft.rfft(record.astype(float), axis=1)[:, :128] / 256
        error = np.abs(fixed - exact)
        worst = max(worst, error.max())
        print("  record set %d: max error %.2f LSB, rms %.3f LSB, mean offset %.3f%+.3fj LSB"
              % (number, error.max(), np.sqrt(np.mean(error ** 2)), np.mean((fixed - exact).real), np.mean((fixed - exact).imag)))
    status = worst <= 4.0 and not SATURATION.counts
    print("  %s: worst %.2f LSB (limit 4)" % ("pass" if status else "FAIL", worst))

    if angles:
        print("self-check: whole chain against floating point")
        fixed = run_frame(angles, scale)
        fixed = fixed[..., 0] + 1j * fixed[..., 1]
        columns = np.arange(IMAGE_BEATS) >> 6
        rows = np.arange(IMAGE_BEATS) & 63
        reference = float_chain(angles, scale)
        expected = np.stack((reference[columns, rows], reference[columns, rows + 64]), axis=-1)
        error = fixed - expected
        inside = columns != 0
        peak = np.abs(expected).max()
        snr = 10 * np.log10(np.sum(np.abs(expected) ** 2) / np.sum(np.abs(error) ** 2))
        snr_inside = 10 * np.log10(np.sum(np.abs(expected[inside]) ** 2) / np.sum(np.abs(error[inside]) ** 2))
        correlation = abs(np.vdot(expected, fixed)) / np.linalg.norm(expected) / np.linalg.norm(fixed)
        print("  image peak %.0f (float), max error %.1f LSB, rms error %.2f LSB, SNR %.1f dB"
              % (peak, np.abs(error).max(), np.sqrt(np.mean(np.abs(error) ** 2)), snr))
        print("  outside column 0: max error %.1f LSB, rms error %.2f LSB, SNR %.1f dB, correlation %.5f"
              % (np.abs(error[inside]).max(), np.sqrt(np.mean(np.abs(error[inside]) ** 2)), snr_inside, correlation))
        chain = snr_inside > 20 and correlation > 0.99
        status = status and chain
        print("  %s: SNR outside column 0 above 20 dB, correlation above 0.99" % ("pass" if chain else "FAIL"))
    return status


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the plane-wave migration engine")
    parser.add_argument("case", nargs="?", help="case folder with params.hex and beats.hex")
    parser.add_argument("--dump", metavar="DIR", help="write every slice's bank contents after each step into DIR")
    parser.add_argument("--self-check", action="store_true", help="compare against floating point")
    parser.add_argument("--write-image", metavar="FILE", help="write the image beats to FILE")
    args = parser.parse_args()

    status = True
    angles, scale = (None, 0x1FFF)
    if args.case:
        print("reading %s" % args.case)
        angles, scale = read_case(args.case)
        start = time.time()
        stats = {}
        image = run_frame(angles, scale, dump_dir=args.dump, stats=stats)
        elapsed = time.time() - start
        lines = image_lines(image)
        parts = image.reshape(-1)
        magnitude = np.abs(image[..., 0] + 1j * image[..., 1])
        print("  %d angles, SCALE 0x%04x, model run %.2f s" % (len(angles), scale, elapsed))
        print("  image peak magnitude %.0f, peak part %d, parts at the rails %d"
              % (magnitude.max(), np.abs(parts).max(), np.count_nonzero((parts == 32767) | (parts == -32768))))
        print("  saturation events per step: %s" % (stats["saturation"] or "none"))
        if args.dump:
            print("  bank dumps written to %s" % args.dump)
        expected_file = os.path.join(args.case, "image.hex")
        if os.path.exists(expected_file):
            with open(expected_file) as handle:
                expected = handle.read().split()
            mismatches = sum(1 for a, b in zip(lines, expected) if a != b) + abs(len(lines) - len(expected))
            print("  image.hex: %d of %d beats differ" % (mismatches, IMAGE_BEATS))
            status = mismatches == 0
        if args.write_image:
            with open(args.write_image, "w") as handle:
                handle.write("\n".join(lines) + "\n")
    if args.self_check:
        status = self_check(angles, scale) and status
    print("PASS" if status else "FAIL")
    return 0 if status else 1


if __name__ == "__main__":
    sys.exit(main())
