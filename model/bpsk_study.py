#!/usr/bin/env python3
"""Count BPSK emitters that take more than one channel, with the hand-off's served window
and with adjacency alone (design review, DR-17)."""
import argparse
import itertools
import os
import sys
from collections import Counter
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases as mc
import riser_model as rm

WINDOW = rm.served_window
BINS = 5
CENTRE = 2


def adjacency_only(doppler_step):
    return 1


def build(dwell, step_bins, offset, period, delay, seed, sweeps):
    bits, chips = mc.make_code(37)
    bin_step = step_bins * mc.STEP
    sweep_blocks = BINS * dwell
    count = 256 * (1 + sweeps * sweep_blocks) + 128
    freq = offset * bin_step / mc.FULL
    emitter = dict(amp=30, delay=delay, freq=freq, bit_period=period, phase=0.9 + seed)
    samples = mc.make_samples(count, chips, [emitter], 18, 1000 + seed)
    schedule = mc.Schedule()
    schedule.reg_write(64, rm.REG_CODE0, mc.code_registers(bits))
    schedule.reg_write(80, rm.REG_DOPPLER_START, [
        (-CENTRE * bin_step) & rm.MASK24, bin_step, mc.search_value(BINS, dwell, 7, 4),
        0x040000 * dwell, mc.loop_value(4, 6, 10, 13), mc.track_value(8, 0x020000)])
    schedule.spectrum_load(96, 0, mc.spectrum_words(chips))
    schedule.reg_write(144, rm.REG_CTRL, [0x4])
    schedule.search_start(160)

    # auto hand-off from the second sweep
    schedule.reg_write(256 * (sweep_blocks + 1) + 104, rm.REG_CTRL, [0x6])
    return samples, schedule


def one(point):
    rule, dwell, step_bins, offset, period, delay, seed, sweeps = point
    rm.served_window = WINDOW if rule == "window" else adjacency_only
    samples, schedule = build(dwell, step_bins, offset, period, delay, seed, sweeps)
    model = rm.RiserModel(samples, lanes=1, strict=True)
    model.run(list(schedule.packets))
    handoffs = [((record[0] >> 8) & 0x3F, record[0] & 0xFF) for record in model.records
                if record[0] >> 28 == rm.REC_HANDOFF]
    own = [cell for cell in handoffs if (cell[1] - delay) % 256 in (0, 1, 255)]
    return point, len(own), len(handoffs) - len(own)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sweeps", type=int, default=4)
    args = parser.parse_args()

    # steps of half and of one correlation bin, the emitter 0 to 0.5 bin off a bin centre
    points = [(rule,) + values + (args.sweeps,) for rule, values in itertools.product(
        ("adjacent", "window"),
        itertools.product((1, 2), (1, 2), (0.0, 0.1, 0.2, 0.3, 0.4, 0.5),
                          (256, 512, 1024, 2048), (40, 128, 200), range(3)))]
    with Pool(args.jobs) as pool:
        results = pool.map(one, points, chunksize=4)

    table = Counter()
    for point, own, other in results:
        rule, dwell, step_bins = point[:3]
        key = (rule, dwell, "half-bin" if step_bins == 1 else "full-bin")
        table[key + ("runs",)] += 1
        table[key + ("two or more",)] += own >= 2
        table[key + ("none",)] += own == 0
        table[key + ("other cells",)] += other > 0
    print("%-9s %5s %9s %5s %12s %5s %12s" % ("rule", "dwell", "step", "runs", "two or more",
                                             "none", "other cells"))
    for rule, dwell, step in sorted({key[:3] for key in table}):
        key = (rule, dwell, step)
        print("%-9s %5d %9s %5d %12d %5d %12d"
              % (rule, dwell, step, table[key + ("runs",)], table[key + ("two or more",)],
                 table[key + ("none",)], table[key + ("other cells",)]))


if __name__ == "__main__":
    main()
