#!/usr/bin/env python3
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases as mc
import riser_model as rm

FFT_TOLERANCE = 6.0


def twiddles(flip=False):
    table = []
    for k in range(128):
        angle = 2 * math.pi * k / 256
        im = mc.round_half_up(-32767 * math.sin(angle))
        table.append((mc.round_half_up(32767 * math.cos(angle)), -im if flip else im))
    return table


# fft against numpy

def check_fft(bad):
    rng = np.random.RandomState(5)
    worst = 0.0
    for _ in range(20):
        block = [(int(re), int(im)) for re, im in rng.randint(-23040, 23041, size=(256, 2))]
        result = rm.fft_stages(block, twiddles(flip=bad))
        reference = np.fft.fft(np.array([complex(re, im) for re, im in block])) / 256
        for j in range(256):
            error = abs(complex(*result[j]) - reference[rm.bitrev8(j)])
            worst = max(worst, error)
    return worst <= FFT_TOLERANCE, "largest error %.2f LSB (limit %.1f)" % (worst, FFT_TOLERANCE)


# correlation peak at the planted delay

def check_peak(bad):
    _, chips = mc.make_code(3)
    words = mc.spectrum_words(chips)
    spectrum = [rm.unpack_complex(words[2 * k]) for k in range(256)]
    if bad:
        spectrum = [(re, -im) for re, im in spectrum]
    table = [rm.unpack_complex(words[2 * k + 1]) for k in range(128)]
    misses = []
    for delay, steps in ((0, 0), (37, 2), (128, 5), (200, 1), (255, 3)):
        emitter = dict(amp=25, delay=delay, freq=steps * mc.STEP / mc.FULL, phase=0.7)
        samples = mc.make_samples(256, chips, [emitter], 12, 17 + delay)
        powers = rm.correlate_block(samples, steps * mc.STEP, spectrum, table, 7, 4)
        found = powers.index(max(powers))
        if found != delay:
            misses.append((delay, found))
    return not misses, "misses %s" % misses if misses else "five delays found"


# peak list against a second reading of its rules

def reference_list(candidates):
    held = {}
    order = [None] * 8

    def near(a, b):
        return a != b and abs(a[0] - b[0]) <= 1 and min((a[1] - b[1]) % 256, (b[1] - a[1]) % 256) <= 1

    previous = None
    for bin_index, code, power in candidates:
        cell = (bin_index, code)
        if bin_index != previous:
            for slot, other in enumerate(order):
                if other is not None and other[0] == bin_index:
                    del held[other]
                    order[slot] = None
            previous = bin_index
        if cell in held:
            raise AssertionError("cell %s offered twice in one pass" % (cell,))
        neighbours = [slot for slot, other in enumerate(order) if other is not None and near(other, cell)]
        if any(held[order[slot]] >= power for slot in neighbours):
            continue
        if neighbours:
            slot = min(neighbours)
        elif None in order:
            slot = order.index(None)
        else:
            weakest = min(held[other] for other in order)
            if power <= weakest:
                continue
            slot = min(index for index, other in enumerate(order) if held[other] == weakest)
        for index in neighbours:
            del held[order[index]]
            order[index] = None
        if order[slot] is not None:
            del held[order[slot]]
        order[slot] = cell
        held[cell] = power
    return [None if cell is None else (held[cell], cell[0], cell[1]) for cell in order]


def random_candidates(generator):
    candidates = []
    bins = generator.randint(2, 6)
    hot = generator.sample(range(256), 6)
    for _ in range(generator.randint(1, 3)):
        for bin_index in range(bins):
            codes = set(generator.sample(range(256), generator.randint(1, 8)))
            codes |= set((code + generator.randint(-1, 1)) % 256 for code in hot
                         if generator.random() < 0.5)
            codes = sorted(codes)
            codes = [code for code in codes if code != 0] + ([0] if 0 in codes else [])
            for code in codes:
                power = generator.choice([generator.randint(1, 40), generator.randint(1, 5000)])
                candidates.append((bin_index, code, power))
    return candidates


def check_peak_list(bad):
    generator = random.Random(9)
    differ = 0
    trials = 3000
    for _ in range(trials):
        candidates = random_candidates(generator)
        peaks = rm.PeakList()
        feed = list(candidates)
        if bad and len(feed) > 2:
            feed.pop(generator.randrange(len(feed)))
        previous = None
        for bin_index, code, power in feed:
            if bin_index != previous:
                peaks.expire(bin_index)
                previous = bin_index
            peaks.offer(bin_index, code, power)
        model = [None if entry is None else (entry.power, entry.bin, entry.code)
                 for entry in peaks.entries]
        if model != reference_list(candidates):
            differ += 1
    return differ == 0, "%d of %d random sequences differ" % (differ, trials)


# lane prompt sums against numpy

def check_lane(bad):
    bits, chips = mc.make_code(13)
    delay = 61
    freq = 3 * mc.STEP
    emitter = dict(amp=30, delay=delay, freq=freq / mc.FULL, phase=0.3)
    samples = mc.make_samples(256 * 2, chips, [emitter], 10, 77)
    schedule = mc.Schedule()
    schedule.reg_write(20, rm.REG_CODE0, mc.code_registers(bits))
    schedule.reg_write(40, rm.REG_TRACK, [mc.track_value(4, 0)])
    start_index = 66
    start_delay = delay + 3 if bad else delay
    schedule.channel_start(start_index, 0, 0, freq, start_delay)
    model = rm.RiserModel(samples)
    model.run(schedule.packets)
    batch, _, _, p_i, p_q, *_ = model.dump_log[0]

    first_batch = start_index // 16 + 2
    n = np.arange(16 * first_batch, 16 * (first_batch + 4))
    raw = np.array(samples)[n]
    i_part = ((raw >> 8) & 0xFF).astype(np.int64)
    q_part = (raw & 0xFF).astype(np.int64)
    i_part = np.where(i_part > 127, i_part - 256, i_part)
    q_part = np.where(q_part > 127, q_part - 256, q_part)
    phase = ((n - n[0]) * freq) % (1 << 24)
    k = phase >> 20
    cos = np.array(rm.CARRIER_COS)[k]
    sin = np.array(rm.CARRIER_SIN)[k]
    chip = chips[(n - delay) % 256]
    expect_i = int(np.sum((i_part * cos + q_part * sin) * chip))
    expect_q = int(np.sum((q_part * cos - i_part * sin) * chip))
    ok = batch == first_batch + 3 and (p_i, p_q) == (expect_i, expect_q)
    return ok, "prompt (%d, %d), numpy (%d, %d)" % (p_i, p_q, expect_i, expect_q)


# command bursts against the burst lengths given in the interface specification

BURSTS = [(40, 2, (75, 76)), (40, 1, (65,))]


def check_burst(bad):
    details = []
    ok = True
    for headers, record_words, totals in BURSTS:
        slower = 1 if bad else 0
        low, high = rm.burst_window(headers - 1, record_words + slower)
        ok = ok and all(low <= total - 1 <= high for total in totals)
        details.append("%d-word records: last word at %.1f to %.1f, measured %s"
                       % (record_words, low, high, "/".join(str(total - 1) for total in totals)))
    return ok, "; ".join(details)


CHECKS = [
    ("fixed-point FFT against numpy", check_fft, "flipped twiddle sign"),
    ("correlation peak at the planted delay", check_peak, "spectrum not conjugated"),
    ("peak list against a second reading of its rules", check_peak_list,
     "one candidate left out of the model's input"),
    ("lane prompt sums against numpy", check_lane, "channel started three chips late"),
    ("command burst windows against measured bursts", check_burst,
     "decoder one cycle slower a record"),
]


def main():
    failures = 0
    for title, check, wrong in CHECKS:
        good, detail = check(False)
        print("%-50s %s (%s)" % (title, "pass" if good else "FAIL", detail))
        caught, bad_detail = check(True)
        caught = not caught
        print("%-50s %s (%s)" % ("  with " + wrong, "fails as it should" if caught else
                                 "FAIL: not detected", bad_detail))
        if not good or not caught:
            failures += 1
    print("selftest %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
