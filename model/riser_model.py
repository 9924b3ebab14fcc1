#!/usr/bin/env python3
"""Bit-exact reference model of riser_prx.

Time is the count of stored samples. A command packet is applied when the
count reaches the sample index of its last word, and block and batch work runs
once the block or batch is complete.
"""

import argparse
import os
import sys

# carrier table, indexed by phase[23:20]
CARRIER_COS = [127, 117, 90, 49, 0, -49, -90, -117,
               -127, -117, -90, -49, 0, 49, 90, 117]
CARRIER_SIN = [0, 49, 90, 117, 127, 117, 90, 49,
               0, -49, -90, -117, -127, -117, -90, -49]

MASK24 = 0xFFFFFF
STEP_CYCLES = 2916
STEP_END_OFFSET = 44
STEP_WINDOW = 56
AGC_CHECK_OFFSET = 40
LATENCY = 4
EARLY = 2
BLOCK = 256
BATCH = 16
# lane l starts its pass over a batch LANE_OFFSET * l samples after the batch is complete
LANE_OFFSET = 8
# a lane's pass over a batch, and the loop filter's updates for it, end within this many samples
PASS_SAMPLES = 5
# index of a set-up packet, which the testbench sends and lets the decoder take before it
# drives the first sample
BEFORE_SAMPLES = -1
INDEX_MASK = 0xFFFFFFFF

# command stream with res_ready at 1: clk_core cycles the decoder spends on a word, and the
# window in clk_fabric edges around which a burst of answered headers is accepted
DATA_WORD_CYCLES = 2
ANSWER_EXTRA_CYCLES = 4
BURST_OFFSET_WORDS = 3.5
BURST_EARLY_EDGES = 4.0
BURST_LATE_EDGES = 1.5
CORE_NS = 7.142
FABRIC_NS = 20.0



def answer_cycles(record_words):
    return record_words + ANSWER_EXTRA_CYCLES


def burst_window(index, record_words, core_ns=CORE_NS, fabric_ns=FABRIC_NS):
    """Edges, counted from the first word's, within which word index of a burst of headers
    answered by records of record_words words is accepted once cmd_ready has fallen."""
    centre = (index - BURST_OFFSET_WORDS) * answer_cycles(record_words) * core_ns / fabric_ns
    return centre - BURST_EARLY_EDGES, centre + BURST_LATE_EDGES


# registers
REG_ID = 0x00
REG_CTRL = 0x01
REG_AGC = 0x02
REG_DOPPLER_START = 0x03
REG_DOPPLER_STEP = 0x04
REG_SEARCH = 0x05
REG_THRESHOLD = 0x06
REG_LOOP = 0x07
REG_TRACK = 0x08
REG_CODE0 = 0x10
REG_STATUS = 0x18
ID_VALUE = 0x52505801

REG_MASKS = {
    REG_CTRL: 0x00000007,
    REG_AGC: 0xFFFFFF3F,
    REG_DOPPLER_START: MASK24,
    REG_DOPPLER_STEP: MASK24,
    REG_SEARCH: 0x00FF0F3F,
    REG_THRESHOLD: MASK24,
    REG_LOOP: 0x0000FFFF,
    REG_TRACK: 0xFFFFFF3F,
}
for _index in range(8):
    REG_MASKS[REG_CODE0 + _index] = 0xFFFFFFFF

REG_RESET = {
    REG_CTRL: 0,
    REG_AGC: 0x10406020,
    REG_DOPPLER_START: 0,
    REG_DOPPLER_STEP: 0,
    REG_SEARCH: 0x00470000,
    REG_THRESHOLD: 0x000100,
    REG_LOOP: 0x00008A86,
    REG_TRACK: 0x0004000F,
}
for _index in range(8):
    REG_RESET[REG_CODE0 + _index] = 0

# opcodes
OP_REG_WRITE = 0x01
OP_REG_READ = 0x02
OP_SPECTRUM_LOAD = 0x03
OP_SEARCH_START = 0x04
OP_SEARCH_STOP = 0x05
OP_CHANNEL_START = 0x06
OP_CHANNEL_STOP = 0x07
OP_CHANNEL_READ = 0x08

# record types
REC_SYMBOL = 0x1
REC_STAMP = 0x2
REC_HANDOFF = 0x3
REC_REG_READ = 0x5
REC_CHANNEL_READ = 0x6
REC_EVENT = 0x7

EVT_RESET = 0
EVT_SWEEP_DONE = 1
EVT_SPECTRUM_BUSY = 2
EVT_BAD_COMMAND = 3
EVT_NOT_LOADED = 4


class ScheduleError(Exception):
    """A command meets the hardware in a way whose outcome depends on latency."""


# arithmetic

def sx(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sat16(value):
    return sat(value, 16)


def sat24(value):
    return sat(value, 24)


def usat24(value):
    return 0 if value < 0 else MASK24 if value > MASK24 else value


def rsh(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sign(value):
    return (value > 0) - (value < 0)


def bitrev8(value):
    result = 0
    for bit in range(8):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def pack_complex(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack_complex(word):
    return sx(word >> 16, 16), sx(word, 16)


def sample_iq(sample):
    return sx(sample >> 8, 8), sx(sample, 8)


def wipe_off(i_value, q_value, phase):
    k = (phase >> 20) & 0xF
    c = CARRIER_COS[k]
    s = CARRIER_SIN[k]
    return i_value * c + q_value * s, q_value * c - i_value * s


# acquisition step

def load_block(samples, f_d):
    block = []
    for n, sample in enumerate(samples):
        i_value, q_value = sample_iq(sample)
        block.append(wipe_off(i_value, q_value, (n * f_d) & MASK24))
    return block


def fft_stages(data, twiddles):
    for stage in range(8):
        out = [None] * 256
        for i in range(128):
            a_re, a_im = data[i]
            b_re, b_im = data[i + 128]
            out[2 * i] = (rsh(a_re + b_re, 1), rsh(a_im + b_im, 1))
            d_re = a_re - b_re
            d_im = a_im - b_im
            w_re, w_im = twiddles[(i >> stage) << stage]
            out[2 * i + 1] = (sat16(rsh(d_re * w_re - d_im * w_im, 16)),
                              sat16(rsh(d_re * w_im + d_im * w_re, 16)))
        data = out
    return data


def spectrum_multiply(data, spectrum, mul_shift):
    out = []
    for k in range(256):
        x_re, x_im = data[bitrev8(k)]
        g_re, g_im = spectrum[k]
        re = sat16(rsh(x_re * g_re - x_im * g_im, mul_shift))
        im = sat16(-rsh(x_re * g_im + x_im * g_re, mul_shift))
        out.append((re, im))
    return out


def block_power(data, pow_shift):
    powers = []
    for p in range(256):
        y_re, y_im = data[bitrev8(p)]
        powers.append(usat24((y_re * y_re + y_im * y_im) >> pow_shift))
    return powers


def correlate_block(samples, f_d, spectrum, twiddles, mul_shift, pow_shift):
    data = load_block(samples, f_d)
    data = fft_stages(data, twiddles)
    data = spectrum_multiply(data, spectrum, mul_shift)
    data = fft_stages(data, twiddles)
    return block_power(data, pow_shift)


def local_max_candidates(values, threshold):
    found = []
    for p in list(range(1, 256)) + [0]:
        v = values[p]
        if v >= threshold and v > values[(p - 1) % 256] and v >= values[(p + 1) % 256]:
            found.append((p, v))
    return found


# peak list

def cells_adjacent(bin_a, code_a, bin_b, code_b):
    if bin_a == bin_b and code_a == code_b:
        return False
    code_distance = (code_a - code_b) % 256
    return abs(bin_a - bin_b) <= 1 and code_distance in (0, 1, 255)


def served_window(doppler_step):
    """Bins on either side of a busy channel's origin that count as served: two
    correlation bins (2**17 in the frequency word), at least one and at most four."""
    for bins in (4, 3, 2):
        if bins * doppler_step <= 1 << 17:
            return bins
    return 1


class PeakEntry:
    __slots__ = ("power", "bin", "code", "handed")

    def __init__(self, power, bin_index, code):
        self.power = power
        self.bin = bin_index
        self.code = code
        self.handed = False


class PeakList:
    def __init__(self):
        self.entries = [None] * 8
        self.outcomes = {}

    def count(self, outcome):
        self.outcomes[outcome] = self.outcomes.get(outcome, 0) + 1

    def clear(self):
        self.entries = [None] * 8

    def offer(self, bin_index, code, power):
        entries = self.entries

        # an entry of this bin was cleared when the pass started, and each cell is
        # offered once a pass, so the candidate never meets its own cell
        # rule 1: a stronger or equal neighbour drops it
        adjacent = [index for index, entry in enumerate(entries)
                    if entry is not None
                    and cells_adjacent(entry.bin, entry.code, bin_index, code)]
        for index in adjacent:
            if entries[index].power >= power:
                self.count("dropped next to a stronger entry")
                return

        # rule 2: insert
        if adjacent:
            target = adjacent[0]
            self.count("replaced %d weaker neighbours" % len(adjacent))
        else:
            free = [index for index, entry in enumerate(entries) if entry is None]
            handed = [index for index, entry in enumerate(entries)
                      if entry is not None and entry.handed]
            if free:
                target = free[0]
                self.count("took a free entry")
            elif handed:
                target = handed[0]
                self.count("replaced a handed entry")
            else:
                least = min(entry.power for entry in entries)
                if power <= least:
                    self.count("dropped, list full")
                    return
                target = [index for index, entry in enumerate(entries)
                          if entry.power == least][0]
                self.count("replaced the weakest")
        for index in adjacent:
            if index != target:
                entries[index] = None
        entries[target] = PeakEntry(power, bin_index, code)

    def expire(self, bin_index):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.bin == bin_index:
                self.entries[index] = None
                self.count("expired")

    def strongest_unhanded(self):
        best = None
        for index, entry in enumerate(self.entries):
            if entry is None or entry.handed:
                continue
            if best is None or entry.power > self.entries[best].power:
                best = index
        return best


# correlator channel state

class Channel:
    __slots__ = ("enabled", "phase", "freq", "code_phase", "rate", "integ",
                 "batch_count", "first", "dumps")

    def __init__(self):
        self.enabled = False
        self.reset_words()

    def reset_words(self):
        self.phase = 0
        self.freq = 0
        self.code_phase = 0
        self.rate = 0
        self.integ = [0] * 6
        self.batch_count = 0
        self.first = 1
        self.dumps = 0

    def read_words(self):
        if not self.enabled:
            return 0, 0
        status = (self.batch_count & 0x3F) | (self.first << 6)
        return ((1 << 31) | self.freq), (self.code_phase | (status << 24))


class LoopState:
    __slots__ = ("sign_i", "sign_q", "locked")

    def __init__(self):
        self.sign_i = 0
        self.sign_q = 0
        self.locked = False


# whole block

class RiserModel:
    def __init__(self, samples, lanes=1, strict=True):
        self.samples = [int(sample) & 0xFFFF for sample in samples]
        self.lanes = lanes
        self.channels_total = 16 * lanes
        self.strict = strict

        self.regs = dict(REG_RESET)
        self.spectrum_low = [None] * 256
        self.spectrum_high = [None] * 256
        self.spectrum_valid = False

        self.records = []
        self.notes = []
        self.agc_checks = []
        self.count = 0

        # capture, agc
        self.gain = self.regs[REG_AGC] & 0x3F
        self.agc_count = 0

        # search
        self.running = False
        self.step_index = 0
        self.next_block = 0
        self.sweep_longest = 0
        self.current_bin = 0
        self.surface = [0] * 256
        self.peaks = PeakList()
        self.step_end_due = None
        self.step_doppler = (0, 0)
        self.step_block = 0
        self.sweep_steps = 1
        self.stop_requested = False
        self.accumulated_steps = 0

        # channels
        self.channels = [Channel() for _ in range(self.channels_total)]
        self.loops = [LoopState() for _ in range(self.channels_total)]
        self.busy = [False] * self.channels_total
        self.origin = [None] * self.channels_total
        self.handoff_entry = [None] * lanes
        self.host_entry = [None] * lanes
        self.lane_free_at = [0] * lanes
        self.entries_met = 0
        self.handoffs_skipped = 0
        self.update_entry = [None] * self.channels_total
        self.read_requests = []

        # decoder
        self.stream_free_at = 0
        self.dump_log = []

        # the model keeps no result FIFO and drops no record, so this stays 0
        self.drops = 0

    # helpers

    def violation(self, text):
        if self.strict:
            raise ScheduleError(text)
        self.notes.append(text)

    def emit(self, words):
        self.records.append([word & 0xFFFFFFFF for word in words])

    def emit_event(self, code, detail, count):
        self.emit([(REC_EVENT << 28) | (code << 20) | (detail << 16) | (count & 0xFFFF)])

    def emit_error(self, code):
        self.emit_event(code, 0, min(self.drops, 0xFFFF))
        self.drops = 0

    def reg_value(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return ((1 if self.running else 0) | (2 if self.spectrum_valid else 0)
                    | ((self.lanes - 1) << 2) | ((self.current_bin & 0x3F) << 8)
                    | (min(self.drops, 0xFFFF) << 16))
        return self.regs.get(address, 0)

    def field(self, address, low, width):
        return (self.regs[address] >> low) & ((1 << width) - 1)

    def agc_enabled(self):
        return self.regs[REG_CTRL] & 1

    def code_bits(self):
        value = 0
        for index in range(8):
            value |= self.regs[REG_CODE0 + index] << (32 * index)
        return value

    def track_length(self):
        return max(self.field(REG_TRACK, 0, 6), 3) + 1

    def bin_frequency(self, bin_index):
        start, step = self.step_doppler
        return (start + bin_index * step) & MASK24

    # run

    def run(self, packets):
        """packets: list of (decode count, [words]) in command order."""
        self.emit_event(EVT_RESET, 0x3, 0)
        total = len(self.samples)
        position = 0
        for count in range(total + 1):
            self.count = count
            if count > 0 and count % BLOCK == 0:
                self.block_end(count // BLOCK - 1)
            for lane in range(self.lanes):
                late = count - LANE_OFFSET * lane
                if late > 0 and late % BATCH == 0:
                    self.batch_visits(lane, late // BATCH - 1)
            if self.step_end_due is not None and count == self.step_end_due:
                self.step_end()
            if count % BLOCK == AGC_CHECK_OFFSET:
                self.agc_checks.append(self.gain)
            while position < len(packets) and packets[position][0] <= count:
                decode, words = packets[position]
                if decode < count and decode != BEFORE_SAMPLES:
                    raise ValueError("packets out of order")
                if decode < self.stream_free_at and decode != BEFORE_SAMPLES:
                    self.violation("count %d: command stream still held until %d"
                                   % (decode, self.stream_free_at))
                if decode != BEFORE_SAMPLES:
                    self.check_window(words[0])
                self.decode(words)
                position += 1
            if count < total:
                self.capture(self.samples[count])
        if position < len(packets):
            raise ValueError("commands after the last sample")
        if self.step_end_due is not None or self.read_requests:
            raise ScheduleError("the run ends inside a search step or a channel read")
        return self.records

    def check_window(self, header):
        # the decode count may fall from EARLY samples before the index to LATENCY after it
        opcode = (header >> 24) & 0xFF
        offset = self.count % BLOCK

        def near(start, end):
            return any(start <= (offset + late) % BLOCK < end or
                       start <= (offset + late) % BLOCK - BLOCK < end
                       for late in range(-EARLY, LATENCY + 1))

        if self.running and opcode != OP_CHANNEL_READ and near(-4, STEP_WINDOW):
            self.violation("count %d: command 0x%08x meets a search step" % (self.count, header))
        if opcode == OP_SEARCH_START and not 24 <= offset <= 216:
            self.violation("count %d: SEARCH_START next to a block boundary" % self.count)
        if opcode == OP_REG_WRITE:
            address = (header >> 16) & 0xFF
            count = header & 0xFFFF
            written = set((address + index) & 0xFF for index in range(count))
            if written & {REG_CTRL, REG_AGC}:
                if near(-8, 8) or near(AGC_CHECK_OFFSET - 8, AGC_CHECK_OFFSET + 8):
                    self.violation("count %d: AGC or CTRL write next to a block end or gain check"
                                   % self.count)
            lane_registers = {REG_LOOP, REG_TRACK} | set(range(REG_CODE0, REG_CODE0 + 8))
            passes = set((LANE_OFFSET * lane + step) % BATCH
                         for lane in range(self.lanes) for step in range(PASS_SAMPLES + 1))
            phases = set((self.count + late) % BATCH for late in range(-EARLY, LATENCY + 1))
            if written & lane_registers and any(channel.enabled for channel in self.channels):
                if phases & passes:
                    self.violation("count %d: lane register write at batch phase %d"
                                   % (self.count, self.count % BATCH))

    # capture and agc

    def capture(self, sample):
        threshold = self.field(REG_AGC, 8, 8)
        i_value, q_value = sample_iq(sample)
        if abs(i_value) >= threshold or abs(q_value) >= threshold:
            self.agc_count += 1

    def agc_block_end(self):
        if self.agc_enabled():
            high = self.field(REG_AGC, 16, 8)
            low = self.field(REG_AGC, 24, 8)
            if self.agc_count > high:
                self.gain = max(self.gain - 1, 0)
            elif self.agc_count < low:
                self.gain = min(self.gain + 1, 63)
        else:
            self.gain = self.field(REG_AGC, 0, 6)
        self.agc_count = 0

    def agc_register_written(self):
        # the gain follows the register while the loop is off; a write while
        # it runs only sets the value from which it would start again
        if not self.agc_enabled():
            self.gain = self.field(REG_AGC, 0, 6)

    # acquisition

    def block_end(self, block):
        self.agc_block_end()
        if self.running and block >= self.next_block:
            if block != self.next_block:
                raise AssertionError("search skipped a block")
            self.search_step(block)

    def search_step(self, block):
        bins = self.field(REG_SEARCH, 0, 6) + 1
        dwell = self.field(REG_SEARCH, 8, 4) + 1
        mul_shift = self.field(REG_SEARCH, 16, 4)
        pow_shift = self.field(REG_SEARCH, 20, 4)
        threshold = self.regs[REG_THRESHOLD] & MASK24
        k = self.step_index
        bin_index = k // dwell
        first_of_dwell = (k % dwell) == 0
        last_of_dwell = (k % dwell) == dwell - 1
        self.current_bin = bin_index
        self.step_doppler = (self.regs[REG_DOPPLER_START], self.regs[REG_DOPPLER_STEP])
        f_d = self.bin_frequency(bin_index)

        spectrum = []
        twiddles = []
        for address in range(256):
            low = self.spectrum_low[address]
            if low is None:
                raise ScheduleError("search reads spectrum word %d before it is loaded" % address)
            spectrum.append(unpack_complex(low))
        for address in range(128):
            high = self.spectrum_high[address]
            if high is None:
                raise ScheduleError("search reads twiddle %d before it is loaded" % address)
            twiddles.append(unpack_complex(high))

        start = block * BLOCK
        powers = correlate_block(self.samples[start:start + BLOCK], f_d,
                                 spectrum, twiddles, mul_shift, pow_shift)
        if first_of_dwell:
            self.surface = list(powers)
        else:
            self.surface = [usat24(old + new) for old, new in zip(self.surface, powers)]
            self.accumulated_steps += 1

        # the last block of a dwell clears the entries of its bin before it offers candidates
        if last_of_dwell:
            self.peaks.expire(bin_index)
            for code, power in local_max_candidates(self.surface, threshold):
                self.peaks.offer(bin_index, code, power)

        self.sweep_longest = max(self.sweep_longest, STEP_CYCLES)
        self.step_index += 1
        self.next_block = block + 1
        self.sweep_steps = bins * dwell
        self.step_end_due = self.count + STEP_END_OFFSET
        self.step_block = block

    def step_end(self):
        self.step_end_due = None
        if self.regs[REG_CTRL] & 2:
            self.handoff_attempt(self.step_block)
        if self.step_index >= self.sweep_steps:
            self.emit_event(EVT_SWEEP_DONE, 0, self.sweep_longest)
            self.sweep_longest = 0
            self.step_index = 0
            if not (self.regs[REG_CTRL] & 4):
                self.running = False
                self.current_bin = 0
                self.stop_requested = False
        if self.stop_requested:
            self.stop_requested = False
            self.finish_stop()

    def handoff_attempt(self, block):
        window = served_window(self.regs[REG_DOPPLER_STEP])
        while True:
            index = self.peaks.strongest_unhanded()
            if index is None:
                return
            entry = self.peaks.entries[index]
            served = False
            for channel in range(self.channels_total):
                if self.busy[channel]:
                    origin_bin, origin_code = self.origin[channel]
                    if abs(origin_bin - entry.bin) <= window and \
                            (origin_code - entry.code) % 256 in (0, 1, 255):
                        served = True
            if not served:
                break
            entry.handed = True
            self.handoffs_skipped += 1
        free = [channel for channel in range(self.channels_total) if not self.busy[channel]]
        if not free:
            return
        channel = free[0]
        lane = channel // 16
        apply_batch = 16 * (block + 1) + 4
        if self.handoff_entry[lane] is not None:
            self.violation("block %d: hand-off to channel %d meets a pending hand-off of lane %d"
                           % (block, channel, lane))
        if self.host_entry[lane] is not None:
            self.entries_met += 1
        entry.handed = True
        self.busy[channel] = True
        self.origin[channel] = (entry.bin, entry.code)
        self.handoff_entry[lane] = {
            "batch": apply_batch, "slot": channel % 16, "stop": False,
            "freq": self.bin_frequency(entry.bin), "delay": entry.code,
            "source": "handoff"}
        self.emit([(REC_HANDOFF << 28) | (1 << 24) | (channel << 16)
                   | (entry.bin << 8) | entry.code, entry.power])

    def search_start(self):
        if self.running:
            self.violation("count %d: SEARCH_START restarts a running search" % self.count)
        self.peaks.clear()
        self.running = True
        self.stop_requested = False
        self.step_index = 0
        self.sweep_longest = 0
        self.current_bin = 0
        self.next_block = (self.count + BLOCK - 1) // BLOCK

    def search_stop(self):
        if not self.running:
            return
        if self.step_end_due is not None:
            self.stop_requested = True
            return
        self.finish_stop()

    def finish_stop(self):
        if self.step_index == 0:
            self.violation("count %d: SEARCH_STOP before the first step of a sweep" % self.count)
        self.running = False
        self.emit_event(EVT_SWEEP_DONE, 1, self.sweep_longest)
        self.sweep_longest = 0
        self.step_index = 0
        self.current_bin = 0

    # lanes

    def batch_visits(self, lane, batch):
        code = self.code_bits()
        length = self.track_length()
        first_sample = batch * BATCH
        block_samples = [sample_iq(sample)
                         for sample in self.samples[first_sample:first_sample + BATCH]]
        for slot in range(16):
            self.visit(lane, slot, lane * 16 + slot, batch, code, length, block_samples)

    def visit(self, lane, slot, channel_index, batch, code, length, batch_samples):
        channel = self.channels[channel_index]

        # read-back as fetched
        for request in list(self.read_requests):
            if request[0] == batch and request[1] == channel_index:
                word_freq, word_code = channel.read_words()
                self.emit([(REC_CHANNEL_READ << 28) | (2 << 24) | (channel_index << 16),
                           word_freq, word_code])
                self.read_requests.remove(request)

        # lane command entries, hand-off first
        for entries in (self.handoff_entry, self.host_entry):
            entry = entries[lane]
            if entry is None or entry["batch"] % 16 != batch % 16 or entry["slot"] != slot:
                continue
            entries[lane] = None
            if entries is self.host_entry:
                self.lane_free_at[lane] = (batch + 1) * BATCH + LANE_OFFSET * lane + 10
            self.update_entry[channel_index] = None
            if entry["stop"]:
                channel.enabled = False
            else:
                channel.enabled = True
                channel.reset_words()
                channel.freq = entry["freq"] & MASK24
                channel.code_phase = ((16 * batch - entry["delay"]) % 256) << 16

        # loop update
        update = self.update_entry[channel_index]
        if update is not None and update["batch"] == batch:
            self.update_entry[channel_index] = None
            channel.phase = (channel.phase + (update["dphase"] << 8)) & MASK24
            channel.freq = (channel.freq + update["dfreq"]) & MASK24
            channel.code_phase = (channel.code_phase + update["dcode"]) & MASK24
            channel.rate = (channel.rate + (update["dcode"] >> 3)) & MASK24

        if not channel.enabled:
            return

        # samples
        e_i, e_q, p_i, p_q, l_i, l_q = channel.integ
        phase = channel.phase
        freq = channel.freq
        code_phase = channel.code_phase
        advance = (0x010000 + channel.rate) & MASK24
        for i_value, q_value in batch_samples:
            re, im = wipe_off(i_value, q_value, phase)
            chip_p = (code >> ((code_phase >> 16) & 0xFF)) & 1
            chip_e = (code >> (((code_phase + 0x008000) >> 16) & 0xFF)) & 1
            chip_l = (code >> (((code_phase - 0x008000) >> 16) & 0xFF)) & 1
            if chip_e:
                e_i = sat24(e_i - re)
                e_q = sat24(e_q - im)
            else:
                e_i = sat24(e_i + re)
                e_q = sat24(e_q + im)
            if chip_p:
                p_i = sat24(p_i - re)
                p_q = sat24(p_q - im)
            else:
                p_i = sat24(p_i + re)
                p_q = sat24(p_q + im)
            if chip_l:
                l_i = sat24(l_i - re)
                l_q = sat24(l_q - im)
            else:
                l_i = sat24(l_i + re)
                l_q = sat24(l_q + im)
            phase = (phase + freq) & MASK24
            code_phase = (code_phase + advance) & MASK24
        channel.integ = [e_i, e_q, p_i, p_q, l_i, l_q]
        channel.phase = phase
        channel.code_phase = code_phase

        channel.batch_count += 1
        if channel.batch_count >= length:
            self.dump(channel_index, channel, batch)

    def dump(self, channel_index, channel, batch):
        e_i, e_q, p_i, p_q, l_i, l_q = channel.integ
        first = channel.first
        dump_number = channel.dumps
        freq = channel.freq
        channel.integ = [0] * 6
        channel.batch_count = 0
        channel.first = 0
        channel.dumps = (channel.dumps + 1) % 512

        loop = self.loops[channel_index]
        if first:
            loop.sign_i = 0
            loop.sign_q = 0
            loop.locked = False
        k_phase = self.field(REG_LOOP, 0, 4)
        k_freq = self.field(REG_LOOP, 4, 4)
        k_fll = self.field(REG_LOOP, 8, 4)
        k_code = self.field(REG_LOOP, 12, 4)
        lock_threshold = self.field(REG_TRACK, 8, 24)

        e_p = p_q if p_i >= 0 else -p_q
        e_f = loop.sign_i * p_q - loop.sign_q * p_i
        e_c = (abs(e_i) + abs(e_q)) - (abs(l_i) + abs(l_q))
        dphase = sat16(e_p >> k_phase)
        dfreq = sat16((e_p >> k_freq) + (e_f >> k_fll))
        dcode = sat16(e_c >> k_code)
        self.update_entry[channel_index] = {
            "batch": batch + 2, "dphase": dphase, "dfreq": dfreq, "dcode": dcode}

        locked = abs(p_i) >= lock_threshold
        stamp_count = 16 * batch + 15
        if locked and not loop.locked:
            self.emit([(REC_STAMP << 28) | (2 << 24) | (channel_index << 16)
                       | ((stamp_count >> 32) & 0xFFFF),
                       stamp_count & 0xFFFFFFFF, freq])
        if locked:
            self.emit([(REC_SYMBOL << 28) | (1 << 24) | (channel_index << 16) | dump_number,
                       ((p_i >> 8) & 0xFFFF) << 16 | ((p_q >> 8) & 0xFFFF)])
        loop.sign_i = sign(p_i)
        loop.sign_q = sign(p_q)
        loop.locked = locked
        self.dump_log.append((batch, channel_index, locked, p_i, p_q, dphase, dfreq, dcode))

    # decoder

    def decode(self, words):
        header = words[0]
        opcode = (header >> 24) & 0xFF
        address = (header >> 16) & 0xFF
        count = header & 0xFFFF
        data = words[1:]

        def bad():
            if len(data) != count:
                raise ValueError("rejected header 0x%08x needs %d discarded words" % (header, count))
            self.emit_error(EVT_BAD_COMMAND)

        def need(length):
            if len(data) != length:
                raise ValueError("packet 0x%08x has %d data words, expected %d"
                                 % (header, len(data), length))

        if opcode == OP_REG_WRITE:
            if not 1 <= count <= 32:
                return bad()
            need(count)
            for offset, value in enumerate(data):
                self.reg_write((address + offset) & 0xFF, value)
        elif opcode == OP_REG_READ:
            if not 1 <= count <= 15:
                return bad()
            need(0)
            values = [self.reg_value((address + offset) & 0xFF) for offset in range(count)]
            self.emit([(REC_REG_READ << 28) | (count << 24) | address] + values)
        elif opcode == OP_SPECTRUM_LOAD:
            if not 1 <= count <= 256:
                return bad()
            need(2 * count)
            if self.running:
                self.emit_error(EVT_SPECTRUM_BUSY)
                return
            for offset in range(count):
                spectrum_address = (address + offset) % 256
                self.spectrum_low[spectrum_address] = data[2 * offset]
                self.spectrum_high[spectrum_address] = data[2 * offset + 1]
            if count == 256:
                self.spectrum_valid = True
        elif opcode == OP_SEARCH_START:
            if count != 0:
                return bad()
            need(0)
            if not self.spectrum_valid:
                self.emit_error(EVT_NOT_LOADED)
                return
            self.search_start()
        elif opcode == OP_SEARCH_STOP:
            if count != 0:
                return bad()
            need(0)
            self.search_stop()
        elif opcode in (OP_CHANNEL_START, OP_CHANNEL_STOP, OP_CHANNEL_READ):
            expected = 2 if opcode == OP_CHANNEL_START else 0
            if count != expected or address >= self.channels_total:
                return bad()
            need(expected)
            if opcode == OP_CHANNEL_READ:
                self.channel_read(address)
            else:
                self.channel_command(opcode, address, data)
        else:
            return bad()

    def reg_write(self, address, value):
        if address not in REG_MASKS:
            return
        self.regs[address] = value & REG_MASKS[address]
        if address in (REG_CTRL, REG_AGC):
            self.agc_register_written()

    def channel_command(self, opcode, channel_index, data):
        lane = channel_index // 16
        batch = self.count // BATCH + 2
        phase = self.count % BATCH
        if not 2 <= phase <= 10:
            self.violation("count %d: channel command at batch phase %d" % (self.count, phase))
        if self.host_entry[lane] is not None or self.count < self.lane_free_at[lane]:
            self.violation("count %d: lane %d host entry still pending" % (self.count, lane))
        if self.handoff_entry[lane] is not None:
            self.entries_met += 1
        if opcode == OP_CHANNEL_START:
            bin_index = (data[0] >> 24) & 0x3F
            freq = data[0] & MASK24
            delay = data[1] & 0xFF
            self.busy[channel_index] = True
            self.origin[channel_index] = (bin_index, delay)
            self.host_entry[lane] = {"batch": batch, "slot": channel_index % 16, "stop": False,
                                     "freq": freq, "delay": delay, "source": "host"}
        else:
            self.busy[channel_index] = False
            self.origin[channel_index] = None
            self.host_entry[lane] = {"batch": batch, "slot": channel_index % 16, "stop": True,
                                     "source": "host"}

    def channel_read(self, channel_index):
        phase = self.count % BATCH
        if not 2 <= phase <= 10:
            self.violation("count %d: channel read at batch phase %d" % (self.count, phase))
        batch = self.count // BATCH + 2
        self.read_requests.append((batch, channel_index))
        self.stream_free_at = (batch + 1) * BATCH + 10


# files

def read_hex(path):
    with open(path) as handle:
        values = [int(line.split("//")[0], 16) for line in handle
                  if line.split("//")[0].strip()]
    if values[0] != len(values) - 1:
        raise ValueError("%s: count %d, %d entries" % (path, values[0], len(values) - 1))
    return values[1:]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("%x\n" % len(values))
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def group_packets(entries):
    """Split (index, word) command entries into packets, as the decoder does."""
    packets = []
    position = 0
    while position < len(entries):
        index, header = entries[position]
        opcode = (header >> 24) & 0xFF
        count = header & 0xFFFF
        if opcode == OP_REG_WRITE and 1 <= count <= 32:
            length = count
        elif opcode == OP_SPECTRUM_LOAD and 1 <= count <= 256:
            length = 2 * count
        elif opcode == OP_CHANNEL_START and count == 2:
            length = 2
        elif opcode in (OP_REG_READ, OP_SEARCH_START, OP_SEARCH_STOP,
                        OP_CHANNEL_STOP, OP_CHANNEL_READ) and count == 0:
            length = 0
        elif opcode == OP_REG_READ and 1 <= count <= 15:
            length = 0
        else:
            length = count
        words = [header] + [word for _, word in entries[position + 1:position + 1 + length]]
        last = entries[min(position + length, len(entries) - 1)][0]
        packets.append((last, words))
        position += 1 + length
    return packets


def run_files(case_dir):
    samples = read_hex(os.path.join(case_dir, "samples.hex"))
    commands = read_hex(os.path.join(case_dir, "cmds.hex"))
    lanes = read_hex(os.path.join(case_dir, "info.hex"))[0]
    if not 1 <= lanes <= 3:
        raise ValueError("%s: info.hex gives %d lanes" % (case_dir, lanes))
    entries = [(BEFORE_SAMPLES if value >> 32 == INDEX_MASK else value >> 32, value & 0xFFFFFFFF)
               for value in commands]
    model = RiserModel(samples, lanes=lanes)
    model.run(group_packets(entries))
    return model


def flatten(records):
    return [word for record in records for word in record]


def main():
    parser = argparse.ArgumentParser(description="run the model on a case folder")
    parser.add_argument("case", help="folder with samples.hex, cmds.hex and info.hex")
    parser.add_argument("--check", action="store_true",
                        help="compare with expect.hex and agc.hex in the folder")
    args = parser.parse_args()
    try:
        model = run_files(args.case)
    except (OSError, ValueError, ScheduleError) as error:
        print("%s: FAIL (%s)" % (args.case, error))
        return 1
    words = flatten(model.records)
    if not args.check:
        for word in words:
            print("%08x" % word)
        return 0
    expected = read_hex(os.path.join(args.case, "expect.hex"))
    flags = read_hex(os.path.join(args.case, "info.hex"))[1]
    agc_path = os.path.join(args.case, "agc.hex")
    failures = 0
    if words != expected:
        failures += 1
        first = next((index for index, (word, other) in enumerate(zip(words, expected))
                      if word != other), min(len(words), len(expected)))
        print("expect.hex differs from word %d: model %d words, file %d words"
              % (first, len(words), len(expected)))
    if (flags & 2 or os.path.exists(agc_path)) and \
            (not os.path.exists(agc_path) or read_hex(agc_path) != model.agc_checks):
        failures += 1
        print("agc.hex differs or is missing")
    print("%s: %s" % (args.case, "FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
