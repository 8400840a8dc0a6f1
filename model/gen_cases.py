#!/usr/bin/env python3
"""Test case generator for the migration engine"""

import linecache
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mig_model  # noqa: E402

SOUND_SPEED = 1540.0
SAMPLE_RATE = 40e6
CENTER_FREQUENCY = 5e6
PITCH = SOUND_SPEED / CENTER_FREQUENCY / 2
BURST_CYCLES = 2.5
PEAK_SAMPLE = 24000
NOISE_RMS = 6.0

# Reflectors as (lateral mm, depth mm, relative amplitude)
REFLECTORS_A = [(-2.5, 1.2, 1.0), (0.0, 1.8, 0.8), (2.0, 2.4, 1.0), (-1.0, 3.0, 0.6), (3.0, 3.5, 0.7)]
REFLECTORS_B = [(1.5, 1.0, 0.9), (-3.0, 1.6, 1.0), (0.5, 2.2, 0.5), (-0.5, 2.9, 1.0), (-2.0, 3.6, 0.8), (2.5, 3.9, 0.6)]

# Front end of the saturating case: echoes clipped at the converter, an offset
# and an interference tone on every element. The offset drives the accumulator
# past the positive rail at kz = 0, and the tone, at a bin where the four angles'
# phase factors line up, past the negative rail.
FRONT_SATURATING = {
    "peak": 32000,
    "offset": 11000.0,
    "tone_amplitude": 22000.0,
    "tone_frequency": 19 * SAMPLE_RATE / 256,
    "tone_phase": 0.4,
    "scale": 0x0000,
}

CASES = [
    ("frame1", REFLECTORS_A, [0.0], 11,
     "one angle at 0 degrees, five point reflectors", None),
    ("frame4", REFLECTORS_A, [-9.0, -3.0, 3.0, 9.0], 12,
     "four angles from -9 to 9 degrees, five point reflectors, the workload", None),
    ("frame16", REFLECTORS_A, [-15.0 + 2.0 * n for n in range(16)], 13,
     "sixteen angles from -15 to 15 degrees, five point reflectors", None),
    ("frame4b", REFLECTORS_B, [-12.0, -4.0, 5.0, 13.0], 14,
     "four angles from -12 to 13 degrees, six other point reflectors, for back-to-back frames", None),
    ("frame4s", REFLECTORS_A, [-9.0, -3.0, 3.0, 9.0], 15,
     "four angles from -9 to 9 degrees, five point reflectors clipped at full scale, an offset of 11000 "
     "and a 2.97 MHz tone on every element, SCALE 0, saturating", FRONT_SATURATING),
]


# Simulate one plane-wave transmission as 64 records of 256 samples

def element_records(reflectors, angle_degrees, rng):
    theta = math.radians(angle_degrees)
    elements = (np.arange(64) - 31.5) * PITCH
    edge = elements[0] if theta >= 0 else elements[-1]
    times = np.arange(256) / SAMPLE_RATE
    burst_length = BURST_CYCLES / CENTER_FREQUENCY
    records = np.zeros((64, 256))
    for lateral, depth, amplitude in reflectors:
        x = lateral * 1e-3
        z = depth * 1e-3
        transmit = (z * math.cos(theta) + (x - edge) * math.sin(theta)) / SOUND_SPEED
        receive = np.sqrt((elements - x) ** 2 + z ** 2) / SOUND_SPEED
        delay = (transmit + receive)[:, None]
        local = times[None, :] - delay
        window = np.where((local >= 0) & (local <= burst_length),
                          0.5 - 0.5 * np.cos(2 * np.pi * local / burst_length), 0.0)
        records += amplitude * window * np.sin(2 * np.pi * CENTER_FREQUENCY * local)
    return records


def angle_parameters(angle_degrees, number):
    theta = math.radians(angle_degrees)
    factor = 1 + math.cos(theta) + math.sin(theta) ** 2
    coef_a = round(512 / factor)
    coef_b = round(256 / factor)

    # Advance the line by the transmit delay of the aperture center
    delay_samples = 32 * PITCH * abs(math.sin(theta)) / SOUND_SPEED * SAMPLE_RATE
    phase_step = round(-delay_samples * 256) % 65536
    phase0 = (0x0900 * number) % 65536
    return coef_a, coef_b, phase0, phase_step


def make_angles(reflectors, angle_list, seed, front=None):
    rng = np.random.default_rng(seed)
    raw = [element_records(reflectors, angle, rng) for angle in angle_list]
    peak = front["peak"] if front else PEAK_SAMPLE
    gain = peak / max(np.abs(r).max() for r in raw)
    angles = []
    for number, (record, angle) in enumerate(zip(raw, angle_list)):
        signal = record * gain
        if front:
            times = np.arange(256) / SAMPLE_RATE
            tone = front["tone_amplitude"] * np.cos(2 * np.pi * front["tone_frequency"] * times + front["tone_phase"])
            signal = signal + tone[None, :] + front["offset"]
        noisy = signal + rng.normal(0.0, NOISE_RMS, size=record.shape)
        samples = np.clip(np.floor(noisy + 0.5), -32768, 32767).astype(np.int64)
        angles.append((samples, angle_parameters(angle, number)))
    return angles


# Pick SCALE for the largest image without parts at the rails

def scale_candidates():
    order = [6, 12, 5, 11, 4, 10, 3, 9, 2, 8, 1, 7, 0]
    scale = 0x1FFF
    yield scale
    for bit in order:
        scale &= ~(1 << bit)
        yield scale


def choose_scale(accumulator):
    best = 0x1FFF
    for scale in scale_candidates():
        image = mig_model.tail_only(accumulator, scale)
        parts = image.reshape(-1)
        railed = np.count_nonzero((parts == 32767) | (parts == -32768))
        if railed:
            break
        best = scale
    return best


# Count saturation events by place in the datapath, from the model's own sat
# calls. The interpolator's three calls are told apart by the value they set.

PLACES = ("forward", "split", "weights", "phase product", "accumulate", "inverse")


class PlaceCounter:
    def __init__(self):
        self.counts = {}
        self.model_sat = mig_model.sat

    def sat(self, x):
        caller = sys._getframe(1)
        function = caller.f_code.co_name
        if function == "dif_stage":
            place = "inverse" if mig_model.SATURATION.step in ("kzinv", "xinv") else "forward"
        elif function == "split":
            place = "split"
        else:
            text = linecache.getline(caller.f_code.co_filename, caller.f_lineno).strip()
            place = "weights" if text.startswith("value") else "phase product" if text.startswith("out") else "accumulate"
        x = np.asarray(x)
        high = self.counts.setdefault(place, [0, 0])
        high[0] += int(np.count_nonzero(x > 32767))
        high[1] += int(np.count_nonzero(x < -32768))
        return self.model_sat(x)

    def __enter__(self):
        self.counts = {}
        mig_model.sat = self.sat
        return self

    def __exit__(self, *details):
        mig_model.sat = self.model_sat

    def report(self):
        return ", ".join("%s %d+ %d-" % (place, *self.counts.get(place, [0, 0])) for place in PLACES)


def beat_lines(angles):
    lines = []
    for number, (samples, _) in enumerate(angles):
        for index in range(mig_model.BEATS_PER_ANGLE):
            element = index >> 5
            base = 8 * (index & 31)
            data = 0
            for i in range(8):
                data |= (int(samples[element, base + i]) & 0xFFFF) << (16 * i)
            flags = (2 if number == 0 and index == 0 else 0) | (1 if index == mig_model.BEATS_PER_ANGLE - 1 else 0)
            lines.append("%x%032x" % (flags, data))
    return lines


def param_lines(angles, scale):
    ctrl = 1 | ((len(angles) - 1) << 4)
    registers = [ctrl, scale]
    for number in range(16):
        if number < len(angles):
            coef_a, coef_b, phase0, phase_step = angles[number][1]
            registers += [coef_a | (coef_b << 16), phase0 | (phase_step << 16)]
        else:
            registers += [0, 0]
    return ["%08x" % value for value in registers]




def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    root = os.path.normpath(root)
    os.makedirs(root, exist_ok=True)
    for name, reflectors, angle_list, seed, description, front in CASES:
        start = time.time()
        angles = make_angles(reflectors, angle_list, seed, front)
        stats = {}
        if front:
            scale = front["scale"]
        else:
            mig_model.run_frame(angles, 0x1FFF, stats=stats)
            scale = choose_scale(stats["accumulator"])
        with PlaceCounter() as places:
            image = mig_model.run_frame(angles, scale, stats=stats)
        parts = image.reshape(-1)
        railed = int(np.count_nonzero((parts == 32767) | (parts == -32768)))
        peak = np.abs(image[..., 0] + 1j * image[..., 1]).max()

        folder = os.path.join(root, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "params.hex"), "w") as handle:
            handle.write("\n".join(param_lines(angles, scale)) + "\n")
        with open(os.path.join(folder, "beats.hex"), "w") as handle:
            handle.write("\n".join(beat_lines(angles)) + "\n")
        with open(os.path.join(folder, "image.hex"), "w") as handle:
            handle.write("\n".join(mig_model.image_lines(image)) + "\n")
        with open(os.path.join(folder, "case.txt"), "w") as handle:
            handle.write("angles %d\nbeats %d\n# %s\n" % (len(angles), len(angles) * mig_model.BEATS_PER_ANGLE, description))
        print("%s: %d angles, SCALE 0x%04x, peak magnitude %.0f, %d parts at the rails, saturation %s, %.1f s"
              % (name, len(angles), scale, peak, railed, stats["saturation"] or "none", time.time() - start))
        print("  saturation by place: %s" % places.report())
    return 0


if __name__ == "__main__":
    sys.exit(main())
