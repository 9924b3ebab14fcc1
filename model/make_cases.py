#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from the model."""

import argparse
import math
import os
import random
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import riser_model as rm

FULL = 1 << 24
STEP = 32768
LANES = 1
DRAIN_CYCLES = 10000
QUIET_CYCLES = 3000
SAMPLE_CYCLES = (4375, 64)
JITTER_RUNS = 3
# a packet may follow the one before it by one sample for this many of its words
PACKET_WORDS_PER_SAMPLE = 20

FLAG_FIGURE = 1
FLAG_AGC = 2
FLAG_CHANNELS = 4
SETUP = rm.BEFORE_SAMPLES


# code and spectrum

def make_code(seed):
    rng = np.random.RandomState(seed)
    while True:
        bits = rng.randint(0, 2, 256)
        chips = 1 - 2 * bits
        spectrum = np.fft.fft(chips)
        if abs(int(chips.sum())) <= 2 and np.max(np.abs(spectrum)) < 45:
            return [int(bit) for bit in bits], chips


def code_registers(bits):
    values = []
    for word in range(8):
        value = 0
        for index in range(32):
            value |= bits[32 * word + index] << index
        values.append(value)
    return values


def round_half_up(value):
    return int(math.floor(value + 0.5))


def spectrum_words(chips):
    spectrum = np.fft.fft(chips)
    words = []
    for k in range(256):
        g = np.conj(spectrum[k]) * 128
        low = rm.pack_complex(round_half_up(g.real), round_half_up(g.imag))
        if k < 128:
            angle = 2 * math.pi * k / 256
            high = rm.pack_complex(round_half_up(32767 * math.cos(angle)),
                                   round_half_up(-32767 * math.sin(angle)))
        else:
            high = 0
        words += [low, high]
    return words


# synthetic signal

def emitter_signal(count, chips, emitter, rng):
    n = np.arange(count)
    taps = emitter.get("taps", {emitter["delay"]: 1.0})
    wave = np.zeros(count, complex)
    for delay, amplitude in taps.items():
        wave += amplitude * chips[(n - delay) % 256]
    period = emitter.get("bit_period")
    if period:
        symbols = 1 - 2 * rng.randint(0, 2, count // period + 2)
        wave = wave * symbols[(n - emitter["delay"]) // period + 1]
    phase = 2 * math.pi * emitter["freq"] * n + emitter.get("phase", 0.0)
    wave = emitter["amp"] * wave * np.exp(1j * phase)
    if "start" in emitter or "stop" in emitter:
        wave[(n < emitter.get("start", 0)) | (n >= emitter.get("stop", count))] = 0
    return wave


def quantize(wave):
    i_part = np.clip(np.floor(wave.real + 0.5), -128, 127).astype(int)
    q_part = np.clip(np.floor(wave.imag + 0.5), -128, 127).astype(int)
    return [((int(i) & 0xFF) << 8) | (int(q) & 0xFF) for i, q in zip(i_part, q_part)]


def make_samples(count, chips, emitters, noise, seed):
    rng = np.random.RandomState(seed)
    wave = noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    for emitter in emitters:
        wave = wave + emitter_signal(count, chips, emitter, rng)
    return quantize(wave)


def searched_samples(count, chips, emitters, noise, seed, made=None):
    # A search set up before the first sample steps on block 0. The signal is driven from
    # its block 1, so the emitters are placed by the block of the signal and step k sees
    # signal block k + 1. The length it is made at fixes its noise and data bits.
    made = made or count + rm.BLOCK
    return make_samples(made, chips, emitters, noise, seed)[rm.BLOCK:rm.BLOCK + count]


def step_frequency(steps):
    return steps * STEP / FULL


def frequency_word(cycles_per_sample):
    return round_half_up(cycles_per_sample * FULL) & rm.MASK24


# command schedule

class Schedule:
    def __init__(self):
        self.packets = []

    def add(self, index, words):
        if self.packets and index != SETUP:
            last_index, last_words = self.packets[-1]
            earliest = last_index + len(last_words) // PACKET_WORDS_PER_SAMPLE + 1 if last_index != SETUP else 0
            if index < earliest:
                raise rm.ScheduleError("packet at %d follows a %d-word packet at %d too closely"
                                       % (index, len(last_words), last_index))
        self.packets.append((index, [word & 0xFFFFFFFF for word in words]))
        return index

    def end(self):
        index, words = self.packets[-1]
        return index + len(words) // PACKET_WORDS_PER_SAMPLE + 1 if index != SETUP else 0

    def reg_write(self, index, address, values):
        return self.add(index, [(rm.OP_REG_WRITE << 24) | (address << 16) | len(values)]
                        + list(values))

    def reg_read(self, index, address, count):
        return self.add(index, [(rm.OP_REG_READ << 24) | (address << 16) | count])

    def spectrum_load(self, index, address, words):
        return self.add(index, [(rm.OP_SPECTRUM_LOAD << 24) | (address << 16) | (len(words) // 2)]
                        + list(words))

    def search_start(self, index):
        return self.add(index, [rm.OP_SEARCH_START << 24])

    def search_stop(self, index):
        return self.add(index, [rm.OP_SEARCH_STOP << 24])

    def channel_start(self, index, channel, bin_index, freq, delay):
        return self.add(index, [(rm.OP_CHANNEL_START << 24) | (channel << 16) | 2,
                                ((bin_index & 0x3F) << 24) | (freq & rm.MASK24), delay & 0xFF])

    def channel_stop(self, index, channel):
        return self.add(index, [(rm.OP_CHANNEL_STOP << 24) | (channel << 16)])

    def channel_read(self, index, channel):
        return self.add(index, [(rm.OP_CHANNEL_READ << 24) | (channel << 16)])

    def entries(self):
        return [(index, word) for index, words in self.packets for word in words]


def next_index(earliest, phase, window=None):
    index = earliest
    while True:
        if index % 16 == phase and (window is None or window[0] <= index % 256 <= window[1]):
            return index
        index += 1


SEARCH_WINDOW = (64, 200)


class HostCommands:
    """Channel commands placed after the lane's host entry and the stream are free again."""

    def __init__(self, schedule, window=None):
        self.schedule = schedule
        self.window = window
        self.lane_next = defaultdict(int)
        self.stream_next = 0

    def place(self, earliest, phase, channel=None):
        floor = max(earliest, self.stream_next, self.schedule.end() if self.schedule.packets else 0)
        if channel is not None:
            floor = max(floor, self.lane_next[channel // 16])
        return next_index(floor, phase, self.window)

    def start(self, earliest, phase, channel, bin_index, freq, delay):
        index = self.place(earliest, phase, channel)
        self.schedule.channel_start(index, channel, bin_index, freq, delay)
        self.lane_next[channel // 16] = (index // 16 + 4) * 16
        return index

    def stop(self, earliest, phase, channel):
        index = self.place(earliest, phase, channel)
        self.schedule.channel_stop(index, channel)
        self.lane_next[channel // 16] = (index // 16 + 4) * 16
        return index

    def read(self, earliest, phase, channel):
        index = self.place(earliest, phase)
        self.schedule.channel_read(index, channel)
        self.stream_next = (index // 16 + 4) * 16
        return index


def track_value(length, lock_threshold):
    return ((lock_threshold & rm.MASK24) << 8) | ((length - 1) & 0x3F)


def loop_value(k_phase, k_freq, k_fll, k_code):
    return k_phase | (k_freq << 4) | (k_fll << 8) | (k_code << 12)


def search_value(bins, dwell, mul_shift, pow_shift):
    return (bins - 1) | ((dwell - 1) << 8) | (mul_shift << 16) | (pow_shift << 20)


def agc_value(gain, threshold, high, low):
    return gain | (threshold << 8) | (high << 16) | (low << 24)


# cases

def case_workload(lanes):
    if lanes > 1:
        return case_workload_all_channels(lanes)
    bits, chips = make_code(11)
    count = 256 * 18 + 128
    start_steps = -2
    emitters = [
        dict(amp=26, delay=37, freq=step_frequency(-2), bit_period=1024, phase=0.4),
        dict(amp=22, delay=150, freq=step_frequency(-0.75), bit_period=2048, phase=1.9),
        dict(amp=19, delay=221, freq=step_frequency(0.0) + 400 / FULL, bit_period=1024, phase=4.0),
    ]
    samples = searched_samples(count, chips, emitters, 16, 101)

    schedule = Schedule()
    schedule.reg_write(SETUP, rm.REG_CODE0, code_registers(bits))
    schedule.reg_write(SETUP, rm.REG_DOPPLER_START, [
        (start_steps * STEP) & rm.MASK24, STEP, search_value(3, 2, 7, 4), 0x030000,
        loop_value(4, 6, 10, 13), track_value(8, 0x020000)])
    schedule.reg_write(SETUP, rm.REG_AGC, [agc_value(36, 48, 72, 40)])
    schedule.spectrum_load(SETUP, 0, spectrum_words(chips))
    schedule.reg_write(SETUP, rm.REG_CTRL, [0x5])
    schedule.search_start(SETUP)
    # hand-off from the second sweep on, once the list holds the true peaks
    sweep_blocks = 6
    first_handoff_block = sweep_blocks
    schedule.reg_write(256 * first_handoff_block + 104, rm.REG_CTRL, [0x7])

    # The hand-offs of blocks 6 to 8 take channels 0 to 2, strongest emitter
    # first, and the host starts the rest. The first host start is decoded
    # while the hand-off of block 6 still waits in lane 0, so both command
    # entries are pending at once. A host channel takes an emitter's cell
    # only once that emitter has been handed off.
    targets = [(emitter, (round_half_up((emitter["freq"] * FULL - start_steps * STEP) / STEP)))
               for emitter in emitters]
    handed_at = [256 * (first_handoff_block + rank + 1) + 44 for rank in range(len(emitters))]
    slots = [list(range(3 if lane == 0 else 0, 16)) for lane in range(lanes)]
    channel_list = [16 * lane + slots[lane][number]
                    for number in range(16) for lane in range(lanes) if number < len(slots[lane])]
    host = HostCommands(schedule, SEARCH_WINDOW)
    phase_cycle = [2, 5, 8, 10, 3, 6, 9, 4, 7]
    users = [0] * len(emitters)
    index = 256 * (first_handoff_block + 1) + 64
    for number, channel in enumerate(channel_list):
        index = host.place(index, phase_cycle[number % len(phase_cycle)], channel)
        allowed = [target for target in range(len(emitters)) if handed_at[target] < index]
        target = min(allowed, key=lambda choice: (users[choice], choice))
        users[target] += 1
        emitter, bin_index = targets[target]
        offset = (number * 7) % 13 - 6
        freq = frequency_word(emitter["freq"]) + offset * 600
        index = host.start(index, phase_cycle[number % len(phase_cycle)], channel, bin_index,
                           freq, emitter["delay"])
        index += 1

    # a few read-backs late in the run
    index = schedule.end() + 512
    for channel in (0, 5, 16 * lanes - 7, 16 * lanes - 1):
        index = host.read(index, 4 + channel % 5, channel)
    schedule.reg_read(host.place(index, 8), rm.REG_CTRL, 8)
    return dict(samples=samples, schedule=schedule, flags=FLAG_FIGURE | FLAG_AGC,
                handoffs_first=[(0, 37), (1, 150), (2, 221)], handoff_count=3,
                handoffs_never=[(1, 37), (0, 150), (2, 150), (1, 221)],
                channels_dumping=16 * lanes, channels_locked=16 * lanes, entries_meet=True,
                accumulates=True)


def case_workload_all_channels(lanes):
    bits, chips = make_code(11)
    channels = 16 * lanes
    bins = 3
    first_bin = -1
    bin_step = 2 * STEP
    burst_blocks = 8

    # Every channel is handed one emitter. The emitters arrive in pairs, one pair
    # in each dwell and on that dwell's bin, so the dwell's pass finds both and
    # its two hand-off attempts take them. Each burst lasts eight blocks, so
    # about eight emitters are present at once: with many more, the code
    # sidelobes of the others reach the level of a new cell. Powers, delays,
    # Doppler offsets within a bin and phases come from a fixed seed, picked so
    # that every cell clears the threshold by 80% in its first pass and no other
    # cell reaches it.
    rng = np.random.RandomState(6)
    emitters = []
    cells = []
    for number in range(channels):
        dwell_index = number // 2
        bin_index = dwell_index % bins
        while True:
            delay = int(rng.randint(0, 256))
            if all(min((delay - cell) % 256, (cell - delay) % 256) >= 4 for _, cell in cells):
                break
        amp = 12.0 * (1 + 0.15 * rng.uniform(-1, 1))
        freq = (first_bin + bin_index + 0.1 * rng.uniform(-1, 1)) * bin_step / FULL
        start = rm.BLOCK * (2 * dwell_index + 1)
        emitters.append(dict(amp=amp, delay=delay, freq=freq, phase=rng.uniform(0, 2 * math.pi),
                             start=start, stop=start + rm.BLOCK * burst_blocks))
        cells.append((bin_index, delay))
    count = 256 * 33 + 192
    samples = searched_samples(count, chips, emitters, 3, 906)

    def setup():
        schedule = Schedule()
        schedule.reg_write(SETUP, rm.REG_CODE0, code_registers(bits))
        schedule.reg_write(SETUP, rm.REG_DOPPLER_START, [
            (first_bin * bin_step) & rm.MASK24, bin_step, search_value(bins, 2, 7, 4), 0x018000,
            loop_value(4, 6, 10, 13), track_value(7, 0x008000)])
        schedule.reg_write(SETUP, rm.REG_AGC, [agc_value(36, 48, 72, 40)])
        schedule.spectrum_load(SETUP, 0, spectrum_words(chips))
        schedule.reg_write(SETUP, rm.REG_CTRL, [0x7])
        schedule.search_start(SETUP)
        return schedule

    # The hand-off of step m is made 44 samples after its block and applied at
    # the visit in batch 16 (m + 1) + 4. A host start decoded in between, for a
    # channel of the same lane, meets it. The host restarts a channel handed two
    # steps earlier on its own cell, in each lane, so the hand-offs stay the same.
    handed = handoff_records(run_model(samples, setup().packets, lanes, strict=True))
    schedule = setup()
    host = HostCommands(schedule, SEARCH_WINDOW)
    for step in [8 + 16 * lane for lane in range(lanes)]:
        channel, bin_index, delay, _ = handed[step - 3]
        host.start(256 * (step + 1) + 66, 2, channel, bin_index,
                   (first_bin + bin_index) * bin_step & rm.MASK24, delay)

    # a few read-backs late in the run
    index = 256 * 25 + 100
    for channel in (0, 5, channels - 11, channels - 6):
        index = host.read(index, 4 + channel % 5, channel)
    schedule.reg_read(host.place(index, 8), rm.REG_CTRL, 8)

    def check(name, model):
        handoffs = handoff_records(model)
        if [channel for channel, *_ in handoffs] != list(range(channels)):
            raise rm.ScheduleError("%s: hand-off channels %s" % (name, handoffs))
        found = [(bin_index, code) for _, bin_index, code, _ in handoffs]
        if sorted(found) != sorted(cells):
            raise rm.ScheduleError("%s: hand-offs %s, expected every emitter's cell" % (name, found))
        offered = set((bin_index, code) for bin_index, code, _ in model.peaks.offers)
        if offered - set(cells):
            raise rm.ScheduleError("%s: cells offered that hold no emitter: %s"
                                   % (name, sorted(offered - set(cells))))
        symbols = set((record[0] >> 16) & 0x3F for record in model.records
                      if record[0] >> 28 == rm.REC_SYMBOL)
        if symbols != set(range(channels)):
            raise rm.ScheduleError("%s: channels %s send no symbol"
                                   % (name, sorted(set(range(channels)) - symbols)))
        if "replaced a handed entry" not in model.peaks.outcomes:
            raise rm.ScheduleError("%s: no cell takes a handed entry's slot" % name)

    return dict(samples=samples, schedule=schedule, flags=FLAG_FIGURE | FLAG_AGC | FLAG_CHANNELS,
                check=check, handoffs_skipped=1, entries_meet=True, accumulates=True,
                channels_dumping=channels)


def case_peak_spread(lanes):
    bits, chips = make_code(23)
    count = 256 * 12 + 128
    bin_step = 2 * STEP

    def on_bin(bins):
        return bins * bin_step / FULL

    emitters = [
        # true peak at the wrap, spread to codes 254 and 0
        dict(amp=32, delay=255, taps={254: 0.3, 255: 1.0, 0: 0.3}, freq=on_bin(4)),
        # diagonal neighbours one bin lower, on both sides of the wrap
        dict(amp=25, delay=254, freq=on_bin(3), phase=1.0),
        dict(amp=25, delay=0, freq=on_bin(3), phase=2.5),
        # between bins 1 and 2, nearer to 2
        dict(amp=34, delay=100, freq=on_bin(1.6), phase=0.3),
        # spread along code: 0.09 P at 120 and 0.49 P at 121
        dict(amp=39, delay=121, taps={120: 0.3, 121: 0.7}, freq=on_bin(6), phase=5.0),
        # weaker cells that fill the list and force replacements
        dict(amp=16, delay=30, freq=on_bin(0), phase=0.7),
        dict(amp=15, delay=60, freq=on_bin(2), phase=1.7),
        dict(amp=17, delay=200, freq=on_bin(5), phase=2.7),
        dict(amp=15, delay=170, freq=on_bin(7), phase=3.7),
        dict(amp=18, delay=80, freq=on_bin(6), phase=4.7),
        dict(amp=16, delay=140, freq=on_bin(1), phase=5.7),
        dict(amp=19, delay=20, freq=on_bin(7), phase=0.1),
        dict(amp=14, delay=90, freq=on_bin(5), phase=1.1),
        # offered to the full list and weaker than all it holds
        dict(amp=14, delay=230, freq=on_bin(7), phase=2.2),
        # offered to the full list after it, stronger than its weakest entry (entry 2), and
        # handed off in the second sweep
        dict(amp=22, delay=252, freq=on_bin(7), phase=0.6),
    ]
    samples = searched_samples(count, chips, emitters, 8, 202)

    schedule = Schedule()
    schedule.reg_write(SETUP, rm.REG_CODE0, code_registers(bits))
    schedule.reg_write(SETUP, rm.REG_DOPPLER_START, [
        0, bin_step, search_value(8, 1, 7, 4), 0x028000, loop_value(4, 6, 10, 13),
        track_value(8, 0x020000)])
    schedule.spectrum_load(SETUP, 0, spectrum_words(chips))
    schedule.reg_write(SETUP, rm.REG_CTRL, [0x4])
    schedule.search_start(SETUP)
    # hand-off only once the first sweep has filled the list
    schedule.reg_write(256 * 8 + 100, rm.REG_CTRL, [0x6])
    return dict(samples=samples, schedule=schedule, flags=FLAG_AGC, handoff_count=4,
                handoffs_first=[(4, 255), (2, 100), (6, 121), (7, 252)],
                outcomes=["replaced 2 weaker neighbours", "replaced 1 weaker neighbours",
                          "replaced the weakest", "dropped, list full",
                          "dropped next to a stronger entry"],
                weakest_low_handed=True,
                handoffs_never=[(3, 254), (3, 0), (1, 100), (6, 120), (4, 254), (4, 0)])


def case_one_emitter(lanes):
    bits, chips = make_code(37)
    count = 256 * 8 + 64
    emitters = [dict(amp=30, delay=77, freq=step_frequency(3), phase=0.9)]
    samples = searched_samples(count, chips, emitters, 18, 303, made=256 * 9 + 128)

    # Two sweeps over four bins with the emitter in bin 2. The side cell in
    # bin 1 is handed off first, and the true cell that replaces it meets
    # that channel in the busy compare.
    schedule = Schedule()
    schedule.reg_write(SETUP, rm.REG_CODE0, code_registers(bits))
    schedule.reg_write(SETUP, rm.REG_DOPPLER_START, [
        STEP, STEP, search_value(4, 1, 7, 4), 0x040000, loop_value(4, 6, 10, 13),
        track_value(4, 0x020000)])
    schedule.spectrum_load(SETUP, 0, spectrum_words(chips))
    schedule.reg_write(SETUP, rm.REG_CTRL, [0x6])
    schedule.search_start(SETUP)
    return dict(samples=samples, schedule=schedule, flags=FLAG_AGC, handoff_count=1,
                handoffs_skipped=1, sweeps=2)


def case_tracking(lanes):
    bits, chips = make_code(41)
    count = 256 * 9
    emitters = [
        dict(amp=28, delay=90, freq=1.6 * STEP / FULL, bit_period=1024, phase=0.2),
        dict(amp=24, delay=201, freq=-2.3 * STEP / FULL, bit_period=512, phase=2.2),
    ]
    samples = make_samples(count, chips, emitters, 18, 404)
    first = emitters[0]
    second = emitters[1]
    f_first = frequency_word(first["freq"])
    f_second = frequency_word(second["freq"])

    schedule = Schedule()
    schedule.reg_write(40, rm.REG_CODE0, code_registers(bits))
    schedule.reg_write(56, rm.REG_LOOP, [loop_value(4, 6, 10, 13),
                                         track_value(4, 0x020000)])

    # six channels, started a multiple of four batches apart so all of them
    # dump in the same batch, spread over the lanes
    plan = [
        (0, first, 0, 2), (3, second, 300, 6),
        (5, second, -500, 5), (8, first, 800, 9),
        (10, first, -1200, 3), (13, second, 150, 10),
    ]
    host = HostCommands(schedule)
    start_batch = {}
    channels = []
    for number, (slot, emitter, offset, phase) in enumerate(plan):
        channel = 16 * (number % lanes) + slot
        index = host.start((4 + 4 * (number // lanes)) * 16, phase, channel, 0,
                           frequency_word(emitter["freq"]) + offset, emitter["delay"])
        if index // 16 % 4:
            raise rm.ScheduleError("tracking: channel %d starts out of step" % channel)
        start_batch[channel] = index // 16 + 2
        channels.append(channel)
    channel_a, channel_b, channel_c, channel_d, channel_e, _ = channels
    never_started = 16 * lanes - 2
    late = 16 * lanes - 1

    def dump_batch_at_or_after(channel, batch):
        first_dump = start_batch[channel] + 3
        while (batch - first_dump) % 4:
            batch += 1
        return batch

    # read-backs at several batch phases, one as a loop update is applied there
    index = host.read(dump_batch_at_or_after(channel_a, 28) * 16, 7, channel_a)
    index = host.read(index, 3, channel_d)
    index = host.read(index, 10, never_started)

    # stop a channel in the batch of its dump, so the stop meets its update
    index = host.stop(dump_batch_at_or_after(channel_e, index // 16 + 4) * 16, 5, channel_e)
    if index // 16 != dump_batch_at_or_after(channel_e, index // 16):
        raise rm.ScheduleError("tracking: the stop misses the dump batch")
    index = host.read(index, 2, channel_e)

    # restart it elsewhere, and start the last channel with a read that meets its start
    index = host.start(index, 8, channel_e, 0, f_second - 900, second["delay"] + 1)
    index = host.start(index + 16, 2, late, 0, f_first + 2000, first["delay"])
    meet = host.read(index + 1, 9, late)
    if meet // 16 != index // 16:
        raise rm.ScheduleError("tracking: the read misses the start's batch")
    index = host.read(index, 4, late)

    # restart a running channel on the other emitter
    index = host.start(index, 6, channel_c, 0, f_first - 300, first["delay"])
    index = host.read((index // 16 + 5) * 16, 9, channel_c)

    # stop two channels, in one batch where they sit in different lanes
    index = host.stop(index, 2, channel_b)
    host.stop(index + 1, 10, channel_a)
    return dict(samples=samples, schedule=schedule, flags=FLAG_AGC, same_batch=6)


def case_traffic(lanes):
    bits, chips = make_code(41)
    count = 256 * 8
    emitters = [
        dict(amp=28, delay=90, freq=1.6 * STEP / FULL, bit_period=1024, phase=0.2),
        dict(amp=24, delay=201, freq=-2.3 * STEP / FULL, bit_period=512, phase=2.2),
    ]
    samples = make_samples(count, chips, emitters, 18, 414)

    # six channels started as early as the lane's host entry allows, all locked and
    # dumping every four batches, with no command after the last start
    schedule = Schedule()
    schedule.reg_write(8, rm.REG_CODE0, code_registers(bits))
    schedule.reg_write(16, rm.REG_LOOP, [loop_value(4, 6, 10, 13), track_value(4, 0x020000)])
    host = HostCommands(schedule)
    plan = [(0, 0, 0), (3, 1, 300), (5, 1, -500), (8, 0, 800), (10, 0, -1200), (13, 1, 150)]
    for number, (slot, which, offset) in enumerate(plan):
        emitter = emitters[which]
        channel = 16 * (number % lanes) + slot
        host.start(24, 2 + number, channel, 0, frequency_word(emitter["freq"]) + offset,
                   emitter["delay"])
    return dict(samples=samples, schedule=schedule, flags=FLAG_AGC, channels_locked=6)


def case_lock_burst(lanes):
    if lanes < 2:
        return None
    bits, chips = make_code(41)
    onset = 70
    count = 16 * (onset + 14)
    delays = [37, 101, 170, 233]
    # Noise alone moves a silent channel's code phase by a small fraction of a chip, either
    # way, so each emitter spans two chips and the prompt meets one of them at the onset.
    emitters = [dict(amp=16, delay=delay, taps={delay: 1.0, delay + 1: 1.0}, freq=0.0,
                     phase=0.1 * number, start=16 * onset)
                for number, delay in enumerate(delays)]
    samples = make_samples(count, chips, emitters, 18, 424)

    # every channel started during silence, four batches apart in each lane, so all
    # of them dump together and gain lock at the first dump after the emitters appear
    schedule = Schedule()
    schedule.reg_write(8, rm.REG_CODE0, code_registers(bits))
    schedule.reg_write(16, rm.REG_LOOP, [loop_value(6, 10, 12, 13), track_value(4, 0x010000)])
    host = HostCommands(schedule)
    for number in range(16 * lanes):
        channel = 16 * (number % lanes) + number // lanes
        index = host.start((4 + 4 * (number // lanes)) * 16, 2 + 4 * (number % lanes), channel, 0,
                           0, delays[channel % 4])
        if index // 16 % 4 or index // 16 + 5 > onset:
            raise rm.ScheduleError("lock_burst: channel %d starts out of step" % channel)

    def check(name, model):
        burst = onset + 3
        gained = set(channel for batch, channel, locked, *_ in model.dump_log
                     if batch == burst and locked)
        before = set(channel for batch, channel, locked, *_ in model.dump_log
                     if batch < burst and locked)
        if len(gained) != 16 * lanes or before:
            raise rm.ScheduleError("%s: %d channels gain lock in batch %d, %d locked before"
                                   % (name, len(gained), burst, len(before)))

    return dict(samples=samples, schedule=schedule, flags=FLAG_AGC, check=check,
                channels_locked=16 * lanes, same_batch=16 * lanes)


def case_regs_errors(lanes):
    bits, chips = make_code(53)
    count = 256 * 8
    samples = make_samples(count, chips, [], 10, 505)
    schedule = Schedule()

    # reset values, unused addresses
    schedule.reg_read(64, 0x00, 9)
    schedule.reg_read(72, 0x10, 9)
    schedule.reg_read(80, 0x09, 7)

    # every writable bit, then the masks read back
    schedule.reg_write(88, 0x02, [0xFFFFFFFF] * 7)
    schedule.reg_write(96, 0x10, [0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A,
                                  0x12345678, 0x9ABCDEF0, 0x0F0F0F0F, 0xF0F0F0F0])
    schedule.reg_write(104, 0x00, [0x11111111])
    schedule.reg_write(112, 0x18, [0x22222222, 0x33333333])
    schedule.reg_write(120, 0x09, [0x44444444, 0x55555555])
    schedule.reg_write(144, rm.REG_CTRL, [0xFFFFFFFF])
    schedule.reg_read(160, 0x00, 15)
    schedule.reg_read(168, 0x10, 10)
    schedule.reg_read(176, 0x16, 4)

    # working values for a search
    schedule.reg_write(184, rm.REG_CTRL, [0])
    schedule.reg_write(200, rm.REG_AGC, [0x10406020])
    schedule.reg_write(216, rm.REG_DOPPLER_START, [
        0x123456, STEP, search_value(1, 1, 7, 4), 0x400000, 0x8A86, 0x0004000F])
    schedule.reg_write(232, rm.REG_CODE0, code_registers(bits))
    schedule.spectrum_load(248, 0, spectrum_words(chips))
    schedule.reg_read(schedule.end(), 0x00, 9)

    # one-bin single sweep
    schedule.search_start(256 + 30)

    # bad headers, each followed by a good command
    bad = [
        [0x01020021] + [0x7 + index for index in range(33)],
        [0x00000000],
        [0x09000002, 0x01020304, 0x05060708],
        [0xFF000001, 0x0000FFFF],
        [0x01010000],
        [0x02000000],
        [0x03000000],
        # channels past the last one, within six bits and beyond
        [0x06000002 | (16 * lanes) << 16, 0x00001234, 0x00000011],
        [0x07000000 | (16 * lanes + 15) << 16],
        [0x08400000],
        [0x08FF0000],
    ]
    index = 256 + 64
    for words in bad:
        schedule.add(index, words)
        index = schedule.end() + 2
        schedule.reg_read(index, 0x01, 2)
        index += 6

    # STATUS while the sweep runs
    schedule.reg_read(256 + 200, rm.REG_STATUS, 1)

    # channel read-back of a channel that never ran, and a start
    index = schedule.channel_read(256 * 2 + 66, 3)
    schedule.channel_start((index // 16 + 4) * 16 + 2, 8, 5, 0x000100, 9)

    # STATUS after the single sweep, and a stop with no search running
    schedule.reg_read(256 * 3 + 100, rm.REG_STATUS, 1)
    schedule.search_stop(256 * 3 + 120)

    # continuous two-bin search: a spectrum load meets it, STATUS in the
    # second sweep, then a stop
    schedule.reg_write(256 * 3 + 136, rm.REG_SEARCH, [search_value(2, 1, 7, 4)])
    schedule.reg_write(256 * 3 + 152, rm.REG_CTRL, [0x4])
    schedule.search_start(256 * 3 + 168)
    schedule.spectrum_load(256 * 4 + 100, 7, spectrum_words(chips)[14:16])
    schedule.channel_read(256 * 4 + 138, 8)
    schedule.reg_read(256 * 6 + 100, rm.REG_STATUS, 1)
    schedule.search_stop(256 * 7 + 100)
    schedule.reg_read(256 * 7 + 120, rm.REG_STATUS, 1)
    schedule.spectrum_load(256 * 7 + 136, 250, spectrum_words(chips)[500:512]
                           + spectrum_words(chips)[0:4])
    schedule.search_stop(256 * 7 + 152)
    schedule.reg_read(256 * 7 + 168, 0x00, 9)
    return dict(samples=samples, schedule=schedule, flags=FLAG_AGC)


def case_agc(lanes):
    count = 256 * 7 + 48
    rng = np.random.RandomState(606)
    threshold, high, low = 64, 100, 20

    # samples over the threshold in each block, the rest well below it
    loud = [100, 101, 200, 150, 20, 19, 0]
    samples = []
    for block, over in enumerate(loud + [0]):
        positions = set(rng.choice(256, over, replace=False).tolist())
        for index in range(256):
            if index in positions:
                kind = index % 4
                big = int(rng.randint(threshold, 129))
                if kind == 0:
                    i_value, q_value = min(big, 127), int(rng.randint(-40, 40))
                elif kind == 1:
                    i_value, q_value = int(rng.randint(-40, 40)), -big
                elif kind == 2:
                    i_value, q_value = -threshold, int(rng.randint(-63, 64))
                else:
                    i_value, q_value = -128, threshold
            else:
                i_value = int(rng.randint(-63, 64))
                q_value = int(rng.randint(-63, 64))
            samples.append(((i_value & 0xFF) << 8) | (q_value & 0xFF))

    # From gain 1 the loop keeps it at the high limit, lowers it to 0 and
    # holds it there. Switched off, the gain returns to the start value for
    # a loud block. It then restarts from 62, is kept at the low limit,
    # raised to 63 and held there.
    schedule = Schedule()
    schedule.reg_write(14, rm.REG_AGC, [agc_value(1, threshold, high, low)])
    schedule.reg_write(60, rm.REG_CTRL, [0x1])
    schedule.reg_write(256 * 3 + 60, rm.REG_CTRL, [0x0])
    schedule.reg_write(256 * 4 + 100, rm.REG_AGC, [agc_value(62, threshold, high, low)])
    schedule.reg_write(256 * 4 + 200, rm.REG_CTRL, [0x1])
    schedule.reg_read(256 * 6 + 100, rm.REG_CTRL, 2)
    return dict(samples=samples[:count], schedule=schedule, flags=FLAG_AGC,
                gains=[1, 1, 0, 0, 1, 62, 63, 63])


def handoff_records(model):
    return [((record[0] >> 16) & 0x3F, (record[0] >> 8) & 0x3F, record[0] & 0xFF, record[1])
            for record in model.records if record[0] >> 28 == rm.REC_HANDOFF]


def case_reacquire(lanes):
    bits, chips = make_code(61)
    count = 256 * 12 + 128
    bin_step = 2 * STEP
    first_bin = -1
    unit = 6.0

    def on_bin(bin_index):
        return (first_bin + bin_index) * bin_step / FULL

    # Eight strong emitters over three bins, with powers from 8 down to 2
    # units. A wider spread is not used because at a dwell of one block the
    # correlation sidelobes of the other emitters would hide the weakest
    # cells. The delays and phases were picked so that every true cell
    # clears the threshold by 30% and every sidelobe stays a quarter under it.
    strong = [(0, 192, 0.4), (1, 117, 1.86), (2, 22, 0.01), (0, 73, 2.83),
              (1, 228, 5.55), (2, 32, 3.62), (0, 36, 1.56), (1, 176, 2.14)]
    emitters = [dict(amp=unit * math.sqrt(8 - 6 * rank / 7), delay=delay, freq=on_bin(bin_index),
                     phase=phase)
                for rank, (bin_index, delay, phase) in enumerate(strong)]

    # the weak emitter appears once three of the eight have been handed off
    weak = (2, 164)
    emitters.append(dict(amp=unit * math.sqrt(1.6), delay=weak[1], freq=on_bin(weak[0]),
                         phase=0.44, start=256 * 8))
    samples = searched_samples(count, chips, emitters, 1.5, 707)

    schedule = Schedule()
    schedule.reg_write(SETUP, rm.REG_CODE0, code_registers(bits))
    schedule.reg_write(SETUP, rm.REG_DOPPLER_START, [
        (first_bin * bin_step) & rm.MASK24, bin_step, search_value(3, 1, 7, 4), 53000,
        loop_value(4, 6, 10, 13), track_value(8, 0x020000)])
    schedule.spectrum_load(SETUP, 0, spectrum_words(chips))
    schedule.reg_write(SETUP, rm.REG_CTRL, [0x4])
    schedule.search_start(SETUP)
    # hand-off from the second sweep on
    schedule.reg_write(256 * 3 + 100, rm.REG_CTRL, [0x6])

    strong_cells = [(bin_index, delay) for bin_index, delay, _ in strong]

    def check(name, model):
        handoffs = handoff_records(model)
        cells = [(bin_index, code) for _, bin_index, code, _ in handoffs]
        if len(handoffs) != 9 or sorted(cells[:8]) != sorted(strong_cells) or cells[8] != weak:
            raise rm.ScheduleError("%s: hand-offs %s, expected the eight strong cells and then %s"
                                   % (name, cells, weak))
        if [channel for channel, *_ in handoffs] != list(range(9)):
            raise rm.ScheduleError("%s: hand-off channels %s" % (name, handoffs))
        if handoffs[8][3] >= min(power for *_, power in handoffs[:8]):
            raise rm.ScheduleError("%s: the ninth cell is not the weakest %s" % (name, handoffs))
        if not model.handoffs_skipped:
            raise rm.ScheduleError("%s: no served cell found again and passed over" % name)

    return dict(samples=samples, schedule=schedule, flags=FLAG_AGC, check=check, sweeps=4)


def case_reuse(lanes):
    bits, chips = make_code(71)
    count = 256 * 6 + 64
    length = 8
    first = dict(amp=28, delay=90, freq=1.6 * STEP / FULL, phase=0.2)
    second = dict(amp=24, delay=201, freq=-2.3 * STEP / FULL, phase=2.2)
    samples = make_samples(count, chips, [first, second], 18, 909)

    schedule = Schedule()
    schedule.reg_write(40, rm.REG_CODE0, code_registers(bits))
    schedule.reg_write(56, rm.REG_LOOP, [loop_value(4, 6, 10, 13), track_value(length, 0x020000)])
    host = HostCommands(schedule)
    channel = 6
    reads = []
    started = []

    def start(index, phase, emitter, offset, delay):
        freq = frequency_word(emitter["freq"]) + offset
        index = host.start(index, phase, channel, 0, freq, delay)
        started.append((index // 16 + 2, freq))
        return index

    def read_twice(index):
        # one read at the visit after the start and one four batches later,
        # both before the first dump of the new burst
        index = host.read(16 * (index // 16 + 1), 4, channel)
        reads.append(index // 16 + 2)
        index = host.read(index, 7, channel)
        reads.append(index // 16 + 2)
        return index

    def dump_at_or_after(batch):
        apply_batch = started[-1][0]
        dump = apply_batch + 2 * length - 1
        while dump < batch:
            dump += length
        return dump

    def placed(index, batch, text):
        if index // 16 != batch:
            raise rm.ScheduleError("reuse: %s decoded in batch %d, not %d" % (text, index // 16, batch))

    index = start(4 * 16, 3, first, 900, first["delay"])

    # restart at the visit right after a dump
    dump = dump_at_or_after(host.place(0, 5, channel) // 16 + 1)
    index = start(16 * (dump - 1) + 5, 5, second, 700, second["delay"])
    placed(index, dump - 1, "restart after a dump")
    index = read_twice(index)

    # stop at the visit after a dump, read the stopped channel, start it later
    dump = dump_at_or_after(host.place(0, 6, channel) // 16 + 1)
    index = host.stop(16 * (dump - 1) + 6, 6, channel)
    placed(index, dump - 1, "stop after a dump")
    index = host.read(index + 1, 3, channel)
    reads.append(index // 16 + 2)
    index = start(index, 8, first, -600, first["delay"] + 1)
    index = read_twice(index)

    # restart at the visit where the last dump's update is due
    dump = dump_at_or_after(host.place(0, 2, channel) // 16)
    index = start(16 * dump + 2, 2, second, -400, second["delay"] - 1)
    placed(index, dump, "restart at the update")
    index = read_twice(index)

    # restart after a dump once more
    dump = dump_at_or_after(host.place(0, 9, channel) // 16 + 1)
    index = start(16 * (dump - 1) + 9, 9, first, 300, first["delay"])
    placed(index, dump - 1, "second restart after a dump")
    read_twice(index)

    def check(name, model):
        records = [record for record in model.records
                   if record[0] >> 28 == rm.REC_CHANNEL_READ and (record[0] >> 16) & 0x3F == channel]
        if len(records) != len(reads):
            raise rm.ScheduleError("%s: %d read-backs, expected %d" % (name, len(records), len(reads)))
        for batch, record in zip(reads, records):
            apply_batch, freq = [item for item in started if item[0] < batch][-1]
            if any(stop and entry_channel == channel and apply_batch < stop_batch < batch
                   for stop_batch, entry_channel, stop in model.host_applied):
                if record[1:] != [0, 0]:
                    raise rm.ScheduleError("%s: stopped channel reads %s" % (name, record))
                continue
            if batch > apply_batch + length - 1:
                raise rm.ScheduleError("%s: read-back in batch %d comes after the first dump"
                                       % (name, batch))
            if record[1] != (1 << 31) | freq or not record[2] & (1 << 30):
                raise rm.ScheduleError("%s: read-back in batch %d gives %08x %08x, started with %06x"
                                       % (name, batch, record[1], record[2], freq))

        # a start and a stop applied at the visit after a dump whose update moves the frequency
        moved = set(batch for batch, dumped, *_, dfreq, _ in model.dump_log
                    if dumped == channel and dfreq)
        after = [(batch, stop) for batch, entry_channel, stop in model.host_applied
                 if entry_channel == channel and batch - 1 in moved]
        if not any(not stop for _, stop in after) or not any(stop for _, stop in after):
            raise rm.ScheduleError("%s: no start and stop at the visit after a dump (%s)"
                                   % (name, after))

    return dict(samples=samples, schedule=schedule, flags=FLAG_AGC, check=check)


def case_replace_adjacent(lanes):
    bits, chips = make_code(67)
    count = 256 * 13 + 128
    bin_step = 2 * STEP
    first_bin = -6

    def on_bin(bin_index):
        return (first_bin + bin_index) * bin_step / FULL

    # Each emitter sends one burst in the block where its bin is searched,
    # so the powers reach the list as set. Bins 0 to 3 fill the list, the
    # 65 in bin 4 is adjacent to the 60 in bin 3, and bins 5 to 12 give the
    # eight hand-off attempts before the single sweep ends.
    cells = {90: (0, 20), 80: (0, 150), 70: (1, 95), 50: (1, 210),
             40: (2, 240), 30: (2, 60), 60: (3, 110), 20: (3, 180), 65: (4, 110)}
    phases = {90: 0.3, 80: 2.1, 70: 4.4, 50: 1.2, 40: 2.0, 30: 1.0, 60: 2.0, 20: 1.5, 65: 1.7}
    emitters = []
    for power, (bin_index, delay) in cells.items():
        emitter = dict(amp=8 * math.sqrt(power / 10), delay=delay, freq=on_bin(bin_index),
                       phase=phases[power], start=256 * (bin_index + 1))
        if power != 65:
            emitter["stop"] = 256 * (bin_index + 2)
        emitters.append(emitter)
    samples = searched_samples(count, chips, emitters, 1.5, 808)

    # Channel 0 runs on an empty cell until the third hand-off has gone to channel 3, and is
    # stopped while the hand-off is idle, so the fourth must take channel 0 again.
    schedule = Schedule()
    schedule.reg_write(SETUP, rm.REG_CODE0, code_registers(bits))
    schedule.reg_write(SETUP, rm.REG_DOPPLER_START, [
        (first_bin * bin_step) & rm.MASK24, bin_step, search_value(13, 1, 7, 4), 60000,
        loop_value(4, 6, 10, 13), track_value(8, 0x020000)])
    schedule.spectrum_load(SETUP, 0, spectrum_words(chips))
    schedule.search_start(SETUP)
    host = HostCommands(schedule, SEARCH_WINDOW)
    host.start(0, 4, 0, 12, frequency_word(on_bin(12)), 0)
    # hand-off once the 65 has been offered
    schedule.reg_write(256 * 5 + 100, rm.REG_CTRL, [0x2])
    host.stop(256 * 8 + 100, 6, 0)

    def check(name, model):
        handoffs = handoff_records(model)
        channels = [channel for channel, *_ in handoffs]
        if channels[:4] != [1, 2, 3, 0]:
            raise rm.ScheduleError("%s: hand-off channels %s, expected 1, 2, 3 and then the freed 0"
                                   % (name, channels))
        found = [(bin_index, code) for _, bin_index, code, _ in handoffs]
        expected = [cells[power] for power in (90, 80, 70, 65, 50, 40, 30, 20)]
        if sorted(found) != sorted(expected) or found[-1] != cells[20]:
            raise rm.ScheduleError("%s: hand-offs %s, expected %s" % (name, found, expected))
        powers = [power for *_, power in handoffs]
        if powers != sorted(powers, reverse=True):
            raise rm.ScheduleError("%s: hand-off powers out of order %s" % (name, powers))
        offered = dict(((bin_index, code), power)
                       for bin_index, code, power in model.peaks.offers)
        if offered.get(cells[60], 1 << 24) >= offered.get(cells[65], 0):
            raise rm.ScheduleError("%s: the 65 cell is not stronger than the 60 cell" % name)

    return dict(samples=samples, schedule=schedule, flags=FLAG_AGC, check=check, sweeps=1)


def case_bpsk_sides(lanes):
    bits, chips = make_code(79)
    count = 256 * 6 + 128
    delay = 128
    emitter = dict(amp=30, delay=delay, freq=0.0, bit_period=256, phase=0.9)
    samples = searched_samples(count, chips, [emitter], 18, 107, made=256 * 10 + 128)

    # Three bins half a correlation bin apart with the emitter on bin 1.
    # Every block can hold a data transition at its middle, which cancels
    # the correlation of bin 1 and leaves the side cells of bins 0 and 2
    # at about 0.4 of the peak. With transitions in blocks 2 and 5 both
    # side cells stay in the list, and being two bins apart neither is
    # served by the other's channel.
    schedule = Schedule()
    schedule.reg_write(SETUP, rm.REG_CODE0, code_registers(bits))
    schedule.reg_write(SETUP, rm.REG_DOPPLER_START, [
        (-STEP) & rm.MASK24, STEP, search_value(3, 1, 7, 4), 0x040000,
        loop_value(4, 6, 10, 13), track_value(4, 0x020000)])
    schedule.spectrum_load(SETUP, 0, spectrum_words(chips))
    schedule.reg_write(SETUP, rm.REG_CTRL, [0x4])
    schedule.search_start(SETUP)
    # hand-off from the second sweep on
    schedule.reg_write(256 * 3 + 104, rm.REG_CTRL, [0x6])

    def near(code):
        return (code - delay) % 256 in (0, 1, 255)

    def check(name, model):
        for sweep in range(2):
            powers = {}
            for bin_index, offers in model.peaks.passes[3 * sweep:3 * sweep + 3]:
                for code, power in offers:
                    if near(code):
                        powers[bin_index, code] = power
            sides = [powers.get((bin_index, delay), 0) for bin_index in (0, 2)]
            centre = max([power for (bin_index, _), power in powers.items() if bin_index == 1],
                         default=0)
            if not min(sides) > centre:
                raise rm.ScheduleError("%s: sweep %d offers %s, expected both side cells above "
                                       "bin 1" % (name, sweep + 1, sorted(powers.items())))

    def check_one_channel(name, model):
        check(name, model)
        handoffs = [(bin_index, code) for _, bin_index, code, _ in handoff_records(model)
                    if near(code)]
        if len(handoffs) != 1:
            raise rm.ScheduleError("%s: %d hand-offs %s for one emitter, expected 1"
                                   % (name, len(handoffs), handoffs))

    return dict(samples=samples, schedule=schedule, flags=FLAG_AGC, check=check_one_channel,
                sweeps=2)


CASES = [
    ("workload", case_workload),
    ("peak_spread", case_peak_spread),
    ("one_emitter", case_one_emitter),
    ("tracking", case_tracking),
    ("traffic", case_traffic),
    ("regs_errors", case_regs_errors),
    ("agc", case_agc),
    ("reacquire", case_reacquire),
    ("reuse", case_reuse),
    ("replace_adjacent", case_replace_adjacent),
    ("bpsk_sides", case_bpsk_sides),
    ("lock_burst", case_lock_burst),
]


# checks

def keyed(records):
    groups = defaultdict(list)
    for record in records:
        header = record[0]
        kind = header >> 28
        if kind in (rm.REC_SYMBOL, rm.REC_STAMP, rm.REC_HANDOFF, rm.REC_CHANNEL_READ):
            key = (kind, (header >> 16) & 0x3F)
        elif kind == rm.REC_EVENT:
            key = (kind, (header >> 20) & 0xF)
        else:
            key = (kind, 0)
        groups[key].append(record)
    return groups


class WatchedPeaks(rm.PeakList):
    """peak list that also notes its candidates, per pass, and the entry each weakest-entry
    replacement took"""

    def __init__(self):
        super().__init__()
        self.weakest_targets = []
        self.offers = []
        self.passes = []

    def expire(self, bin_index):
        self.passes.append((bin_index, []))
        super().expire(bin_index)

    def offer(self, bin_index, code, power):
        self.offers.append((bin_index, code, power))
        if self.passes:
            self.passes[-1][1].append((code, power))
        before = list(self.entries)
        replaced = self.outcomes.get("replaced the weakest", 0)
        super().offer(bin_index, code, power)
        if self.outcomes.get("replaced the weakest", 0) != replaced:
            target = [index for index in range(8) if self.entries[index] is not before[index]][0]
            self.weakest_targets.append((target, bin_index, code))


class WatchedModel(rm.RiserModel):
    """model that also notes the batch and channel of every host entry applied"""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.host_applied = []

    def visit(self, lane, slot, channel_index, batch, *rest):
        entry = self.host_entry[lane]
        if entry is not None and entry["batch"] % 16 == batch % 16 and entry["slot"] == slot:
            self.host_applied.append((batch, channel_index, entry["stop"]))
        super().visit(lane, slot, channel_index, batch, *rest)


def run_model(samples, packets, lanes, strict):
    model = WatchedModel(samples, lanes=lanes, strict=strict)
    model.peaks = WatchedPeaks()
    model.run(packets)
    return model


def jitter_packets(packets, seed):
    generator = random.Random(seed)
    result = []
    last = 0
    for index, words in packets:
        if index == SETUP:
            result.append((index, words))
            continue
        decode = max(index + generator.randint(-rm.EARLY, rm.LATENCY), last)
        result.append((decode, words))
        last = decode
    return result


def check_fifo(model, core_ns, fabric_ns):
    """rough result FIFO occupancy for records made by the lanes in one batch"""
    # the fabric side takes a word every fabric period, counted here in whole core cycles
    drain_cycles = math.ceil(fabric_ns / core_ns)
    worst = 0
    by_batch = defaultdict(list)
    for batch, channel, locked, *_ in model.dump_log:
        if locked:
            by_batch[batch].append(channel)
    for batch, channels in by_batch.items():
        times = sorted(30 + 21 * (channel % 16)
                       + rm.LANE_OFFSET * (channel // 16) * SAMPLE_CYCLES[0] // SAMPLE_CYCLES[1]
                       for channel in channels)
        level = 0
        last = 0
        for time in times:
            level = max(0, level - (time - last) // drain_cycles)
            level += 5
            last = time
            worst = max(worst, level)
    return worst


def build(name, case, out_dir, lanes, core_ns=rm.CORE_NS, fabric_ns=rm.FABRIC_NS):
    samples = case["samples"]
    schedule = case["schedule"]
    packets = [(index, words) for index, words in schedule.packets]
    model = run_model(samples, packets, lanes, strict=True)

    for seed in range(JITTER_RUNS):
        other = run_model(samples, jitter_packets(packets, 1000 * seed + len(name)), lanes,
                          strict=False)
        if keyed(other.records) != keyed(model.records) or other.agc_checks != model.agc_checks:
            raise rm.ScheduleError("%s: result depends on command latency (seed %d)" % (name, seed))

    handoffs = [((record[0] >> 8) & 0x3F, record[0] & 0xFF) for record in model.records
                 if record[0] >> 28 == rm.REC_HANDOFF]
    if "gains" in case and model.agc_checks != case["gains"]:
        raise rm.ScheduleError("%s: gains %s" % (name, model.agc_checks))
    if model.handoffs_skipped < case.get("handoffs_skipped", 0):
        raise rm.ScheduleError("%s: no hand-off skipped for a busy channel" % name)
    if "handoff_count" in case and len(handoffs) != case["handoff_count"]:
        raise rm.ScheduleError("%s: %d hand-offs %s" % (name, len(handoffs), handoffs))
    if "handoffs_first" in case:
        first = handoffs[:len(case["handoffs_first"]) + 1]
        if set(case["handoffs_first"]) - set(first):
            raise rm.ScheduleError("%s: first hand-offs %s" % (name, handoffs))
        if set(handoffs) & set(case["handoffs_never"]):
            raise rm.ScheduleError("%s: side cell handed %s" % (name, handoffs))

    sweeps = sum(1 for record in model.records
                 if record[0] >> 28 == rm.REC_EVENT and (record[0] >> 20) & 0xF == rm.EVT_SWEEP_DONE)
    if sweeps < case.get("sweeps", 0):
        raise rm.ScheduleError("%s: %d sweeps done" % (name, sweeps))

    # a replaced weakest entry among the first three, whose new cell is then handed off
    if case.get("weakest_low_handed") and not any(
            target < 3 and (bin_index, code) in handoffs
            for target, bin_index, code in model.peaks.weakest_targets):
        raise rm.ScheduleError("%s: no hand-off of a cell that replaced the weakest of entries "
                               "0 to 2 (%s)" % (name, model.peaks.weakest_targets))

    for outcome in case.get("outcomes", []):
        if outcome not in model.peaks.outcomes:
            raise rm.ScheduleError("%s: peak list never %s (%s)"
                                   % (name, outcome, model.peaks.outcomes))

    channels = set(channel for _, channel, *_ in model.dump_log)
    if len(channels) < case.get("channels_dumping", 0):
        raise rm.ScheduleError("%s: only %d channels dump" % (name, len(channels)))
    locked = set(channel for _, channel, is_locked, *_ in model.dump_log if is_locked)
    if len(locked) < case.get("channels_locked", 0):
        raise rm.ScheduleError("%s: only %d channels lock" % (name, len(locked)))
    if case.get("accumulates") and not model.accumulated_steps:
        raise rm.ScheduleError("%s: no step adds to the surface" % name)
    if case.get("entries_meet") and not model.entries_met:
        raise rm.ScheduleError("%s: no host command meets a pending hand-off" % name)
    per_batch = defaultdict(int)
    for batch, *_ in model.dump_log:
        per_batch[batch] += 1
    if max(per_batch.values(), default=0) < case.get("same_batch", 0):
        raise rm.ScheduleError("%s: too few channels dump in one batch" % name)

    if "check" in case:
        case["check"](name, model)

    fifo = check_fifo(model, core_ns, fabric_ns)
    if fifo > 14:
        raise rm.ScheduleError("%s: lane records may overflow the result FIFO (%d words)"
                               % (name, fifo))

    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    commands = [((index & rm.INDEX_MASK) << 32) | word for index, word in schedule.entries()]
    expect = rm.flatten(model.records)
    rm.write_hex(os.path.join(folder, "samples.hex"), samples, 4)
    rm.write_hex(os.path.join(folder, "cmds.hex"), commands, 16)
    rm.write_hex(os.path.join(folder, "expect.hex"), expect, 8)
    rm.write_hex(os.path.join(folder, "agc.hex"), model.agc_checks, 2)
    rm.write_hex(os.path.join(folder, "info.hex"), [lanes, case["flags"], DRAIN_CYCLES], 8)

    counts = defaultdict(int)
    for record in model.records:
        counts[record[0] >> 28] += 1
    cycles = len(samples) * SAMPLE_CYCLES[0] // SAMPLE_CYCLES[1] + QUIET_CYCLES
    return dict(name=name, samples=len(samples), commands=len(commands), cycles=cycles,
                words=len(expect), records=len(model.records), counts=dict(counts),
                fifo=fifo, model=model)


def main():
    parser = argparse.ArgumentParser(description="generate tests/cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", action="append", help="generate only this case")
    parser.add_argument("--lanes", type=int, default=LANES, choices=(1, 2),
                        help="LANES of the block the cases are made for")
    parser.add_argument("--core-ns", type=float, default=rm.CORE_NS,
                        help="clk_core period of the runs the cases are made for")
    parser.add_argument("--fabric-ns", type=float, default=rm.FABRIC_NS,
                        help="clk_fabric period of the runs the cases are made for")
    args = parser.parse_args()

    # the command stream must carry a packet's words faster than the schedule sends them
    words_per_sample = SAMPLE_CYCLES[0] / SAMPLE_CYCLES[1] * args.core_ns / args.fabric_ns
    if words_per_sample < PACKET_WORDS_PER_SAMPLE:
        parser.error("clk_fabric carries %.2f words a sample at these periods, the schedule needs %d"
                     % (words_per_sample, PACKET_WORDS_PER_SAMPLE))
    names = {rm.REC_SYMBOL: "symbol", rm.REC_STAMP: "stamp", rm.REC_HANDOFF: "hand-off",
             rm.REC_REG_READ: "register", rm.REC_CHANNEL_READ: "channel", rm.REC_EVENT: "event"}
    total = 0
    for name, maker in CASES:
        if args.only and name not in args.only:
            continue
        case = maker(args.lanes)
        if case is None:
            continue
        summary = build(name, case, args.out, args.lanes, args.core_ns, args.fabric_ns)
        total += summary["cycles"]
        text = ", ".join("%s %d" % (names[kind], number)
                         for kind, number in sorted(summary["counts"].items()))
        print("%-16s %6d samples %5d command words %5d records %6d words %8d cycles (%s)"
              % (name, summary["samples"], summary["commands"], summary["records"],
                 summary["words"], summary["cycles"], text))
    print("%d core cycles in all, at LANES = %d, clk_core %g ns, clk_fabric %g ns"
          % (total, args.lanes, args.core_ns, args.fabric_ns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
