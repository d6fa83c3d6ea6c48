#!/usr/bin/env python3
# =============================================================================
# rve_model.py : bit-exact transaction-level model of Margilan-RVE
# =============================================================================
#
# Scope
#   data path     CORDIC, unwrap, down-chirp mapping, resampler, Hann window,
#                 array-form FFT, power spectrum, CFAR, peak lists, pairing
#   framing       chirps, pairs, sequence numbers, cut and dropped chirps,
#                 start spacing, sample FIFO waits and overflow
#   control       configuration slots, commit handshake, RATE, counters
#   resets        core, sample and fabric reset of one domain alone
#   timing        transaction level, one run per timing corner
#
# Outcomes that depend on timing (take-back of peak lists, the slot a commit
# lands in, the record held across a core reset, the samples lost behind a
# waiting start) are computed at each corner of the latency table below. A
# run whose records, reads, chirps or counters differ between corners raises
# AmbiguousRun, so a generated case never depends on the latencies. OVERFLOW
# alone is given as its range over the corners.
#
# The resampler's stall on an interval that holds more than one target is
# left out, so a run with such intervals gets no OVERFLOW from the model.

import collections
import heapq
import math
import os
import re
import sys

import numpy as np

# -----------------------------------------------------------------------------
# Sizes and clocks
# -----------------------------------------------------------------------------

# PEAKS is read from the top level so that the model never runs at another
# size than the RTL.
TOP_LEVEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "margilan_rve.sv")


def top_level_peaks(path=TOP_LEVEL):
    with open(path) as handle:
        found = re.findall(r"\bparameter\s+int\s+PEAKS\s*=\s*(\d+)", handle.read())
    if len(found) != 1:
        raise RuntimeError("{}: expected one 'parameter int PEAKS = N', found {}".format(
            path, len(found)))
    return int(found[0])


PEAKS = top_level_peaks()
POINTS = 256
CHIRP_SAMPLES = 512

FAB_PERIOD = 12.5
CORE_PERIOD = {False: 1000.0 / 140.0, True: 2000.0 / 140.0}
SAMPLE_PERIOD = {False: 10.0, True: 20.0}

ID_VALUE = 0x52564501

ADDR_ID = 0x000
ADDR_RATE = 0x004
ADDR_START_PHASE = 0x010
ADDR_PHASE_STEP = 0x014
ADDR_CFAR_SCALE = 0x018
ADDR_PAIR_LIMIT = 0x01C
ADDR_COMMIT = 0x020
ADDR_COUNTERS = {0x040: "chirps", 0x044: "pairs", 0x048: "dropped",
                 0x04C: "aborted", 0x050: "zero_fill", 0x054: "overflow"}
COUNTER_ORDER = ["chirps", "pairs", "dropped", "aborted", "zero_fill", "overflow"]

STAGING_RESET = {ADDR_START_PHASE: 0x00000000, ADDR_PHASE_STEP: 0x00400000,
                 ADDR_CFAR_SCALE: 0x00000010, ADDR_PAIR_LIMIT: 0x00000FFF}
STAGING_MASK = {ADDR_START_PHASE: 0xFFFFFFFF, ADDR_PHASE_STEP: 0xFFFFFFFF,
                ADDR_CFAR_SCALE: 0x000000FF, ADDR_PAIR_LIMIT: 0x00000FFF}

EVENT_WRITE = 0x01
EVENT_WRITE_ERROR = 0x02
EVENT_READ = 0x03
EVENT_RESET = 0x04
EVENT_READY_LOW = 0x05
EVENT_RATE = 0x06
EVENT_END = 0x07

RESET_CORE = 1
RESET_SAMPLE = 2
RESET_FABRIC = 4


class AmbiguousRun(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev8(value):
    return int("{:08b}".format(value)[::-1], 2)


def msb(value):
    return value.bit_length() - 1 if value > 1 else 0


# -----------------------------------------------------------------------------
# Sample word
# -----------------------------------------------------------------------------

def pack_sample(beat_i, beat_q, ref_i, ref_q, start=0, down=0):
    return ((beat_i & 0xFFF) | ((beat_q & 0xFFF) << 12) | ((ref_i & 0x3FF) << 24)
            | ((ref_q & 0x3FF) << 34) | ((start & 1) << 44) | ((down & 1) << 45))


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    fields = {}
    for name, low, width in (("beat_i", 0, 12), ("beat_q", 12, 12),
                             ("ref_i", 24, 10), ("ref_q", 34, 10)):
        raw = (words >> low) & ((1 << width) - 1)
        fields[name] = np.where(raw >= (1 << (width - 1)), raw - (1 << width), raw)
    fields["start"] = (words >> 44) & 1
    fields["down"] = (words >> 45) & 1
    return fields


# -----------------------------------------------------------------------------
# Reference phase
# -----------------------------------------------------------------------------

CORDIC_ANGLES = [int(math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5))
                 for i in range(14)]


def wrap_array(values, bits):
    values = values & ((1 << bits) - 1)
    return np.where(values >= (1 << (bits - 1)), values - (1 << bits), values)


def cordic_angle(ref_i, ref_q):
    x = np.asarray(ref_i, dtype=np.int64)
    y = np.asarray(ref_q, dtype=np.int64)
    negative = x < 0
    xr = wrap_array(np.where(negative, -x * 32, x * 32), 18)
    yr = wrap_array(np.where(negative, -y * 32, y * 32), 18)
    z = np.where(negative, 0x8000, 0).astype(np.int64)
    for i, angle in enumerate(CORDIC_ANGLES):
        rotate_down = yr >= 0
        x_shift = xr >> i
        y_shift = yr >> i
        x_next = np.where(rotate_down, xr + y_shift, xr - y_shift)
        y_next = np.where(rotate_down, yr - x_shift, yr + x_shift)
        z = np.where(rotate_down, z + angle, z - angle)
        xr = wrap_array(x_next, 18)
        yr = wrap_array(y_next, 18)
    return z & 0xFFFF


def unwrap_phase(angles):
    angles = np.asarray(angles, dtype=np.int64)
    steps = wrap_array(np.diff(angles), 16)
    unwrapped = np.concatenate(([0], np.cumsum(steps)))
    return wrap_array(unwrapped, 24)


def phase_unit(words):
    fields = unpack_samples(words)
    down = bool(fields["down"][0]) if len(words) else False
    unwrapped = unwrap_phase(cordic_angle(fields["ref_i"], fields["ref_q"]))
    beat_i = fields["beat_i"].astype(np.int64)
    beat_q = fields["beat_q"].astype(np.int64)
    if down:
        return wrap_array(-unwrapped, 24), beat_i, -beat_q
    return unwrapped, beat_i, beat_q


# -----------------------------------------------------------------------------
# Resampler
# -----------------------------------------------------------------------------

def resample(phase, beat_i, beat_q, start_phase, phase_step):
    scaled = [int(value) * 256 for value in phase]
    beat_i = [int(value) for value in beat_i]
    beat_q = [int(value) for value in beat_q]
    out_i = [0] * POINTS
    out_q = [0] * POINTS
    target = start_phase & 0xFFFFFFFF
    k = 0
    for n in range(1, len(scaled)):
        while k < POINTS and signed(target, 32) < scaled[n]:
            offset = signed(target, 32) - scaled[n - 1]
            if offset <= 0:
                fraction = 0
            else:
                fraction = (offset * 4096) // (scaled[n] - scaled[n - 1])
            for source, out in ((beat_i, out_i), (beat_q, out_q)):
                value = source[n - 1] + (((source[n] - source[n - 1]) * fraction + 2048) >> 12)
                out[k] = signed(value * 8, 16)
            k += 1
            target = (target + phase_step) & 0xFFFFFFFF
        if k == POINTS:
            break
    return np.array(out_i, dtype=np.int64), np.array(out_q, dtype=np.int64), POINTS - k


# -----------------------------------------------------------------------------
# Window
# -----------------------------------------------------------------------------

# The cosine is taken exactly at quarter turns. In double precision
# 1 - cos(pi / 2) rounds below one, which would give 32767 instead of 32768.
EXACT_COSINE = {0: 1, 64: 0, 128: -1, 192: 0}


def hann_table():
    table = []
    for n in range(POINTS):
        cosine = EXACT_COSINE.get(n, math.cos(2 * math.pi * n / POINTS))
        table.append(int(math.floor(65535 * (1 - cosine) / 2 + 0.5)))
    return np.array(table, dtype=np.int64)


HANN = hann_table()


def window(points_i, points_q):
    return (points_i * HANN + 32768) >> 16, (points_q * HANN + 32768) >> 16


# -----------------------------------------------------------------------------
# FFT in the specification's array form
# -----------------------------------------------------------------------------

def twiddle_table(length):
    cosines = {}
    for e in range(3 * (length // 4)):
        angle = 2 * math.pi * e / length
        cosines[e] = (int(math.floor(32767 * math.cos(angle) + 0.5)),
                      int(math.floor(-32767 * math.sin(angle) + 0.5)))
    return cosines


TWIDDLES = {length: twiddle_table(length) for length in (256, 64, 16)}


def half_round(values):
    return (values + 1) >> 1


def fft_array(re, im):
    re = np.array(re, dtype=np.int64).copy()
    im = np.array(im, dtype=np.int64).copy()
    for m in range(4):
        length = POINTS >> (2 * m)
        half = length // 2
        quarter = length // 4
        block_re = re.reshape(-1, length)
        block_im = im.reshape(-1, length)

        # butterfly I
        a_re, c_re = block_re[:, :half].copy(), block_re[:, half:].copy()
        a_im, c_im = block_im[:, :half].copy(), block_im[:, half:].copy()
        block_re[:, :half], block_re[:, half:] = half_round(a_re + c_re), half_round(a_re - c_re)
        block_im[:, :half], block_im[:, half:] = half_round(a_im + c_im), half_round(a_im - c_im)

        # butterfly II, second half rotated by -j
        for h in (0, 1):
            base = h * half
            a_re = block_re[:, base:base + quarter].copy()
            a_im = block_im[:, base:base + quarter].copy()
            c_re = block_re[:, base + quarter:base + half].copy()
            c_im = block_im[:, base + quarter:base + half].copy()
            if h == 1:
                c_re, c_im = c_im, -c_re
            block_re[:, base:base + quarter] = half_round(a_re + c_re)
            block_im[:, base:base + quarter] = half_round(a_im + c_im)
            block_re[:, base + quarter:base + half] = half_round(a_re - c_re)
            block_im[:, base + quarter:base + half] = half_round(a_im - c_im)

        # twiddles
        if m < 3:
            table = TWIDDLES[length]
            for q, factor in enumerate((0, 2, 1, 3)):
                for n in range(1, quarter):
                    e = n * factor
                    if e == 0:
                        continue
                    cosine, sine = table[e]
                    column = q * quarter + n
                    v_re = block_re[:, column].copy()
                    v_im = block_im[:, column].copy()
                    block_re[:, column] = (v_re * cosine - v_im * sine + 16384) >> 15
                    block_im[:, column] = (v_re * sine + v_im * cosine + 16384) >> 15

        re = block_re.reshape(-1)
        im = block_im.reshape(-1)
    return re, im


# -----------------------------------------------------------------------------
# Power spectrum and CFAR
# -----------------------------------------------------------------------------

def power_spectrum(fft_re, fft_im):
    bank = [0] * POINTS
    for i in range(POINTS):
        bank[bitrev8(i)] = int(fft_re[i]) ** 2 + int(fft_im[i]) ** 2
    return bank


def cfar(bank, scale, peaks=PEAKS):
    detections = []
    for k in range(6, 250):
        training = sum(bank[k - 6:k - 2]) + sum(bank[k + 3:k + 7])
        if bank[k] * 8 > scale * training and bank[k] > bank[k - 1] and bank[k] >= bank[k + 1]:
            detections.append((bank[k], k))
    detections.sort(key=lambda entry: (-entry[0], entry[1]))
    return detections[:peaks]


# -----------------------------------------------------------------------------
# Chirp data path
# -----------------------------------------------------------------------------

_CHIRP_CACHE = {}


def chirp_datapath(words, start_phase, phase_step, scale, peaks=PEAKS):
    key = (tuple(words), start_phase, phase_step, scale, peaks)
    if key in _CHIRP_CACHE:
        return _CHIRP_CACHE[key]
    if len(words) < 2:
        points_i = np.zeros(POINTS, dtype=np.int64)
        points_q = np.zeros(POINTS, dtype=np.int64)
        zero_fill = POINTS
    else:
        phase, beat_i, beat_q = phase_unit(words)
        points_i, points_q, zero_fill = resample(phase, beat_i, beat_q, start_phase, phase_step)
    win_i, win_q = window(points_i, points_q)
    fft_re, fft_im = fft_array(win_i, win_q)
    bank = power_spectrum(fft_re, fft_im)
    result = {"zero_fill": zero_fill, "peaks": cfar(bank, scale, peaks), "bank": bank}
    _CHIRP_CACHE[key] = result
    return result


# -----------------------------------------------------------------------------
# Pairing and record format
# -----------------------------------------------------------------------------

def pack_record(last=0, empty=0, aborted=0, set_number=0, sequence=0, range2=0, gap=0,
                up_bin=0, down_bin=0, power_exp=0, mismatch=0, score=0):
    return ((last << 63) | (empty << 62) | (aborted << 61) | ((set_number & 7) << 58)
            | ((sequence & 0xFF) << 50) | ((range2 & 0x1FF) << 41) | ((gap & 0xFF) << 33)
            | ((up_bin & 0xFF) << 25) | ((down_bin & 0xFF) << 17) | ((power_exp & 0x1F) << 12)
            | ((mismatch & 0xF) << 8) | (score & 0xFF))


def unpack_record(value):
    return {"last": value >> 63 & 1, "empty": value >> 62 & 1, "aborted": value >> 61 & 1,
            "set": value >> 58 & 7, "sequence": value >> 50 & 0xFF,
            "range2": value >> 41 & 0x1FF, "gap": signed(value >> 33, 8),
            "up_bin": value >> 25 & 0xFF, "down_bin": value >> 17 & 0xFF,
            "power_exp": value >> 12 & 0x1F, "mismatch": value >> 8 & 0xF,
            "score": value & 0xFF}


def pair_records(up_peaks, down_peaks, gap_max, ratio_max, set_number, sequence):
    used = [False] * len(up_peaks)
    records = []
    for down_power, down_bin in down_peaks:
        best = None
        for i, (up_power, up_bin) in enumerate(up_peaks):
            if used[i]:
                continue
            gap = signed(down_bin - up_bin, 8)
            mismatch = abs(msb(up_power) - msb(down_power))
            if abs(gap) <= gap_max and mismatch <= ratio_max:
                score = abs(gap) + mismatch
                if best is None or score < best[0]:
                    best = (score, i, gap, mismatch)
        if best is None:
            continue
        score, i, gap, mismatch = best
        used[i] = True
        up_bin = up_peaks[i][1]
        records.append(dict(set_number=set_number, sequence=sequence,
                            range2=(2 * up_bin + gap) % 512, gap=gap, up_bin=up_bin,
                            down_bin=down_bin, power_exp=msb(down_power),
                            mismatch=mismatch, score=score))
    if not records:
        return [pack_record(last=1, empty=1, set_number=set_number, sequence=sequence)]
    packed = [pack_record(**fields) for fields in records]
    packed[-1] |= 1 << 63
    return packed


def aborted_record(set_number, sequence):
    return pack_record(last=1, aborted=1, set_number=set_number, sequence=sequence)


# -----------------------------------------------------------------------------
# Timing corners
# -----------------------------------------------------------------------------

# Latencies are in core cycles unless the name says otherwise. The spread
# covers any design that meets the specification's 900-cycle pair latency.
# The buffer is the number of records that pairing can write ahead of the
# stream (8-entry point FIFO, output register and up to two more registers).
# The room is the number of samples that the sample FIFO keeps behind a
# waiting start, 252 after samples at the ADC rate and up to 256 after a
# backlog. The release is the time the write side takes to see the FIFO
# read, and the fill slack the number of a chirp's samples that pass the
# phase unit while the resampler still fills the previous chirp.
class Corner:
    def __init__(self, name, **latencies):
        self.name = name
        self.__dict__.update(latencies)


CORNERS = [
    Corner("early",   input_ns=30,  spectrum=260, cfar=256, pairing=2,  record=1, output_fab=2,
           return_ns=20, buffer=9,  commit_ns=30,  ack_ns=30,  stale_ns=0,   switch_ns=40,
           sync=2, count_ns=0,   room=256, release_ns=20, fill_slack=7),
    Corner("nominal", input_ns=80,  spectrum=343, cfar=275, pairing=20, record=1, output_fab=4,
           return_ns=40, buffer=9,  commit_ns=60,  ack_ns=60,  stale_ns=400, switch_ns=100,
           sync=2, count_ns=20,  room=252, release_ns=40, fill_slack=5),
    Corner("late",    input_ns=200, spectrum=470, cfar=300, pairing=40, record=2, output_fab=8,
           return_ns=80, buffer=11, commit_ns=150, ack_ns=150, stale_ns=800, switch_ns=160,
           sync=3, count_ns=100, room=251, release_ns=80, fill_slack=3),
    Corner("mixed",   input_ns=200, spectrum=260, cfar=300, pairing=2,  record=1, output_fab=8,
           return_ns=20, buffer=10, commit_ns=150, ack_ns=30,  stale_ns=800, switch_ns=40,
           sync=3, count_ns=0,   room=256, release_ns=80, fill_slack=3),
    Corner("skewed",  input_ns=30,  spectrum=470, cfar=256, pairing=40, record=2, output_fab=2,
           return_ns=80, buffer=9,  commit_ns=30,  ack_ns=150, stale_ns=0,   switch_ns=160,
           sync=2, count_ns=100, room=251, release_ns=20, fill_slack=7),
]
NOMINAL = CORNERS[1]


# -----------------------------------------------------------------------------
# Run state objects
# -----------------------------------------------------------------------------

class ConfigSet:
    def __init__(self, number=0, start_phase=0, phase_step=0x00400000, scale=16,
                 gap_max=255, ratio_max=15):
        self.number = number
        self.start_phase = start_phase
        self.phase_step = phase_step
        self.scale = scale
        self.gap_max = gap_max
        self.ratio_max = ratio_max

    @classmethod
    def from_staging(cls, staging, number):
        return cls(number, staging[ADDR_START_PHASE], staging[ADDR_PHASE_STEP],
                   staging[ADDR_CFAR_SCALE] & 0xFF, staging[ADDR_PAIR_LIMIT] & 0xFF,
                   (staging[ADDR_PAIR_LIMIT] >> 8) & 0xF)


class Chirp:
    def __init__(self, down, sequence, slot, config):
        self.down = down
        self.sequence = sequence
        self.slot = slot
        self.config = config
        self.words = []
        self.cut = False
        self.peaks = None


class PeakList:
    def __init__(self):
        self.state = "free"
        self.chirp = None
        self.complete_time = None


class Record:
    def __init__(self, value, write_time, output_fab):
        self.value = value
        self.visible_time = write_time + output_fab * FAB_PERIOD
        self.present_time = None
        self.transfer_time = None
        self.lost = False


def fab_edge(time):
    return math.ceil(time / FAB_PERIOD - 1e-9) * FAB_PERIOD


# -----------------------------------------------------------------------------
# Timed run
# -----------------------------------------------------------------------------

class Simulation:
    def __init__(self, samples, events, corner, peaks=PEAKS):
        self.samples = list(samples)
        self.events = list(events)
        self.corner = corner
        self.peaks = peaks
        self.heap = []
        self.order = 0
        self.core_epoch = 0
        self.sample_times()
        self.event_times()
        self.reset_windows()

        # fabric side
        self.staging = dict(STAGING_RESET)
        self.held = ConfigSet()
        self.next_number = 1
        self.commit_busy = False
        self.in_force = 0
        self.rate_requested = self.rate_applied = self.initial_slow
        self.rate_busy_until = -math.inf

        # sample FIFO
        self.backlog = collections.deque()
        self.framed = collections.deque()
        self.framing_free = -math.inf
        self.framing_time = None
        self.framing_token = 0

        # core side
        self.counters = {name: [(-math.inf, 0)] for name in COUNTER_ORDER}
        self.core_running_from = -math.inf
        self.core_clear()
        self.slots = [ConfigSet(), ConfigSet()]

        # point stream
        self.epoch_records = []
        self.delivered = []
        self.fifo_blocked_until = -math.inf
        self.stream_restart = -math.inf

        self.reads = {}
        self.chirps = []
        self.pairs = []
        self.pairing_token = 0
        self.end_time = None
        self.final_counters = None

    # ---- time base -----------------------------------------------------------

    def sample_times(self):
        switches = {}
        self.initial_slow = False
        for index, kind, _, _, data in self.events:
            if kind == EVENT_RATE:
                if index == 0:
                    self.initial_slow = bool(data & 1)
                else:
                    switches[index] = bool(data & 1)
        slow = self.initial_slow
        self.rate_changes = [(-math.inf, slow)]
        times = []
        time = 0.0
        count = max(len(self.samples), max((e[0] for e in self.events), default=0)) + 2
        for k in range(count):
            if k > 0:
                time += SAMPLE_PERIOD[slow]
            times.append(time)
            if k in switches and switches[k] != slow:
                slow = switches[k]
                self.rate_changes.append((time + 25 + self.corner.switch_ns / 2, slow))
                time += self.corner.switch_ns
        self.times = times

    def slow_at(self, time):
        slow = self.rate_changes[0][1]
        for start, value in self.rate_changes:
            if start <= time:
                slow = value
        return slow

    def cycles(self, time, count):
        return count * CORE_PERIOD[self.slow_at(time)]

    def event_times(self):
        self.event_time = []
        previous_index = None
        time = None
        for position, (index, kind, _, parameter, data) in enumerate(self.events):
            if index == 0:
                base = -20000.0 + 2000.0 * position
                time = base if previous_index != 0 else max(base, time)
            elif index != previous_index:
                time = max(self.times[index], time if time is not None else -math.inf)
            self.event_time.append(time)
            previous_index = index
            if kind == EVENT_RESET:
                time += data + 3 * FAB_PERIOD + self.release_delay(parameter)
            elif kind == EVENT_RATE:
                time += 4 * FAB_PERIOD
            elif kind == EVENT_READY_LOW:
                time += FAB_PERIOD
            else:
                time += 3 * FAB_PERIOD

    def release_delay(self, parameter):
        delay = 0.0
        if parameter & RESET_CORE:
            delay = max(delay, self.corner.sync * CORE_PERIOD[True])
        if parameter & RESET_SAMPLE:
            delay = max(delay, self.corner.sync * SAMPLE_PERIOD[True])
        if parameter & RESET_FABRIC:
            delay = max(delay, self.corner.sync * FAB_PERIOD)
        return delay

    def reset_windows(self):
        self.sample_loss = []
        self.ready_low = []
        self.fabric_down = []
        for position, (index, kind, _, parameter, data) in enumerate(self.events):
            start = self.event_time[position]
            end = start + data + self.release_delay(parameter)
            if kind == EVENT_RESET and parameter & (RESET_CORE | RESET_SAMPLE):
                self.sample_loss.append((start, end))
            if kind == EVENT_RESET and parameter & RESET_FABRIC:
                self.fabric_down.append((start, end))
            if kind == EVENT_READY_LOW:
                self.ready_low.append((start, start + data))

    # ---- scheduler -----------------------------------------------------------

    def at(self, time, action, *arguments):
        self.order += 1
        heapq.heappush(self.heap, (time, self.order, action, arguments))

    def core_at(self, time, action, *arguments):
        self.at(time, self.core_guard, self.core_epoch, action, arguments)

    def core_guard(self, now, epoch, action, arguments):
        if epoch == self.core_epoch:
            action(now, *arguments)

    def run(self):
        for k in range(len(self.samples)):
            self.at(self.times[k], self.sample_captured, k)
        for position, event in enumerate(self.events):
            self.at(self.event_time[position], self.testbench_event, position)
        while self.heap:
            time, _, action, arguments = heapq.heappop(self.heap)
            action(time, *arguments)
        if self.end_time is None:
            raise ValueError("run has no end event")
        self.final_counters = [self.counter_at(name, math.inf) for name in COUNTER_ORDER]
        return self

    # ---- counters ------------------------------------------------------------

    def count(self, now, name, amount=1):
        history = self.counters[name]
        history.append((now + self.corner.count_ns, (history[-1][1] + amount) & 0xFFFF))

    def counter_at(self, name, time):
        latest = (-math.inf, 0)
        for start, level in self.counters[name]:
            if latest[0] <= start <= time:
                latest = (start, level)
        return latest[1]

    # ---- core state ----------------------------------------------------------

    def core_clear(self):
        self.chirp = None
        self.last_open = -math.inf
        self.fill_end = -math.inf
        self.pending_up = None
        self.waiting_up = True
        self.sequence = 0
        self.users = [0, 0]
        self.current = 0
        self.commit_request = None
        self.lists = [PeakList() for _ in range(3)]
        self.cfar_queue = []
        self.cfar_busy = False
        self.pairing_state = "idle"
        self.held_up = None
        self.held_down = None
        self.pairing_records = []
        self.pairing_written = 0

    # ---- sample FIFO and chirp spacing ----------------------------------------

    # The write side counts every sample that it wrote and has not yet seen
    # pass the framing point. A sample captured while that count is at the
    # room is lost and counted in OVERFLOW. The count also holds the samples
    # on their way to the framing point and those whose read is not yet seen,
    # so the room is raised by as many.
    def sample_captured(self, now, k):
        for start, end in self.sample_loss:
            if start <= now < end:
                return
        horizon = now - self.corner.release_ns
        while self.framed and self.framed[0] <= horizon:
            self.framed.popleft()
        in_flight = (self.corner.input_ns + self.corner.release_ns) / SAMPLE_PERIOD[self.slow_at(now)]
        if len(self.backlog) + len(self.framed) >= self.corner.room + in_flight:
            self.count(now, "overflow")
            return
        self.backlog.append((k, now + self.corner.input_ns))
        self.framing_at(now + self.corner.input_ns)

    def fifo_flush(self):
        self.backlog.clear()
        self.framed.clear()
        self.framing_free = -math.inf

    def framing_at(self, time):
        if self.framing_time is not None and self.framing_time <= time:
            return
        self.framing_time = time
        self.framing_token += 1
        self.at(time, self.framing_step, self.framing_token)

    # The framing point takes one sample per core cycle. A start that opens a
    # chirp waits until 512 core cycles after the previous opening, and a
    # chirp's samples wait while the resampler fills the previous chirp's
    # missing points, once the buffers between the two are full.
    def framing_step(self, now, token):
        if token != self.framing_token:
            return
        self.framing_time = None
        if not self.backlog:
            return
        k, ready = self.backlog[0]
        earliest = max(ready, self.framing_free)
        word = self.samples[k]
        if now >= earliest and (word >> 44) & 1:
            if self.chirp is not None:
                self.end_chirp(now, cut=False)
                self.framing_free = now + self.cycles(now, 1)
                self.framing_at(self.framing_free)
                return
            if self.start_opens(word):
                earliest = max(earliest, self.last_open + self.cycles(self.last_open, 512))
        elif self.chirp is not None and len(self.chirp.words) >= self.corner.fill_slack:
            beats = len(self.chirp.words) - self.corner.fill_slack
            earliest = max(earliest, self.fill_end + self.cycles(self.fill_end, beats))
        if now < earliest:
            self.framing_at(earliest)
            return
        if (word >> 44) & 1 and self.start_opens(word):
            self.last_open = now
        self.backlog.popleft()
        self.framed.append(now)
        self.framing_free = now + self.cycles(now, 1)
        self.sample_arrives(now, k)
        if self.backlog:
            self.framing_at(max(self.framing_free, self.backlog[0][1]))

    def start_opens(self, word):
        return not (word >> 45) & 1 or (not self.waiting_up and self.pending_up is not None)

    # ---- phase unit ----------------------------------------------------------

    def sample_arrives(self, now, k):
        pins = self.times[k]
        for start, end in self.sample_loss:
            if pins < end and now > start:
                return
        if now < self.core_running_from:
            return
        word = self.samples[k]
        is_start = (word >> 44) & 1
        is_down = (word >> 45) & 1
        if is_start:
            self.end_chirp(now, cut=False)
            if not is_down:
                self.waiting_up = False
                self.pending_up = None
                slot = self.current
                self.users[slot] += 1
                self.chirp = Chirp(False, self.sequence, slot, self.slots[slot])
                self.sequence = (self.sequence + 1) & 0xFF
            elif not self.waiting_up and self.pending_up is not None:
                up = self.pending_up
                self.pending_up = None
                self.users[up.slot] += 1
                self.chirp = Chirp(True, up.sequence, up.slot, self.slots[up.slot])
                self.pairs.append((up, self.chirp))
            else:
                self.pending_up = None
                return
        if self.chirp is None:
            return
        if not self.chirp.words:
            self.chirps.append(self.chirp)
        self.chirp.words.append(word)
        if len(self.chirp.words) == CHIRP_SAMPLES:
            self.end_chirp(now, cut=False)

    def end_chirp(self, now, cut):
        chirp = self.chirp
        if chirp is None:
            return
        self.chirp = None
        chirp.cut = cut
        self.pending_up = chirp if not chirp.down and not cut else None
        config = chirp.config
        result = chirp_datapath(chirp.words, config.start_phase, config.phase_step,
                                config.scale, self.peaks)
        chirp.peaks = result["peaks"]
        chirp.zero_fill = result["zero_fill"]
        self.fill_end = now + self.cycles(now, chirp.zero_fill)
        if chirp.zero_fill:
            self.count(now + self.cycles(now, 40), "zero_fill", chirp.zero_fill)
        self.core_at(now + self.cycles(now, self.corner.spectrum), self.spectrum_ready, chirp)

    def sample_discard(self, now):
        if self.chirp is not None:
            self.end_chirp(now, cut=True)
        self.waiting_up = True
        self.pending_up = None

    # ---- CFAR and peak lists -------------------------------------------------

    def spectrum_ready(self, now, chirp):
        self.cfar_queue.append(chirp)
        self.cfar_start(now)

    def cfar_start(self, now):
        if self.cfar_busy or not self.cfar_queue:
            return
        chirp = self.cfar_queue.pop(0)
        free = [peak_list for peak_list in self.lists if peak_list.state == "free"]
        if free:
            target = free[0]
        else:
            waiting = sorted((peak_list for peak_list in self.lists if peak_list.state == "wait"),
                             key=lambda peak_list: peak_list.complete_time)
            if not waiting:
                raise ValueError("no peak list to take back")
            target = waiting[0]
            if not target.chirp.down:
                self.count(now, "dropped")
            self.free_list(now, target)
        target.state = "fill"
        target.chirp = chirp
        self.cfar_busy = True
        self.core_at(now + self.cycles(now, self.corner.cfar), self.cfar_done, target)

    def cfar_done(self, now, target):
        target.state = "wait"
        target.complete_time = now
        self.cfar_busy = False
        self.count(now, "chirps")
        self.pairing_take(now)
        self.cfar_start(now)

    def free_list(self, now, peak_list):
        chirp = peak_list.chirp
        peak_list.state = "free"
        peak_list.chirp = None
        self.users[chirp.slot] -= 1
        self.commit_load(now)

    # ---- pairing -------------------------------------------------------------

    def pairing_take(self, now):
        while self.pairing_state != "busy":
            waiting = sorted((peak_list for peak_list in self.lists if peak_list.state == "wait"),
                             key=lambda peak_list: peak_list.complete_time)
            if not waiting:
                return
            taken = waiting[0]
            chirp = taken.chirp
            if self.pairing_state == "idle":
                if chirp.down:
                    self.free_list(now, taken)
                    continue
                if chirp.cut:
                    self.count(now, "aborted")
                    self.free_list(now, taken)
                    continue
                taken.state = "held"
                self.held_up = taken
                self.pairing_state = "hold"
                continue
            up = self.held_up.chirp
            if not chirp.down:
                self.count(now, "dropped")
                self.free_list(now, self.held_up)
                self.held_up = None
                self.pairing_state = "idle"
                continue
            if chirp.sequence != up.sequence:
                raise ValueError("down list of another pair reached pairing")
            if chirp.cut:
                self.count(now, "aborted")
                self.free_list(now, taken)
                self.free_list(now, self.held_up)
                self.held_up = None
                self.pairing_state = "idle"
                continue
            taken.state = "held"
            self.held_down = taken
            self.pairing_state = "busy"
            config = up.config
            self.pairing_records = pair_records(up.peaks, chirp.peaks, config.gap_max,
                                                config.ratio_max, config.number, up.sequence)
            self.pairing_written = 0
            self.pairing_token += 1
            self.core_at(now + self.cycles(now, self.corner.pairing), self.pairing_write,
                         self.pairing_token)
            return

    def pairing_write(self, now, token):
        if self.pairing_state != "busy" or token != self.pairing_token:
            return
        earliest = self.fifo_blocked_until
        if len(self.epoch_records) >= self.corner.buffer:
            blocker = self.epoch_records[-self.corner.buffer]
            earliest = max(earliest, blocker.transfer_time + self.corner.return_ns)
        if earliest > now:
            self.core_at(earliest, self.pairing_write, token)
            return
        value = self.pairing_records[self.pairing_written]
        self.post_record(value, now)
        self.pairing_written += 1
        if self.pairing_written == len(self.pairing_records):
            self.pairing_done(now, complete=True)
        else:
            self.core_at(now + self.cycles(now, self.corner.record), self.pairing_write, token)

    def pairing_done(self, now, complete):
        if complete:
            self.count(now, "pairs")
        self.free_list(now, self.held_up)
        self.free_list(now, self.held_down)
        self.held_up = self.held_down = None
        self.pairing_state = "idle"
        self.pairing_take(now)

    # ---- point stream --------------------------------------------------------

    def stream_open(self, time):
        for start, end in self.ready_low + self.fabric_down:
            if start <= time < end:
                return False
        return True

    def next_transfer(self, earliest):
        time = fab_edge(earliest)
        while not self.stream_open(time):
            time = fab_edge(time + FAB_PERIOD / 2)
        return time

    def post_record(self, value, now):
        record = Record(value, now, self.corner.output_fab)
        previous = self.epoch_records[-1].transfer_time if self.epoch_records else -math.inf
        record.present_time = fab_edge(max(record.visible_time, previous))
        record.transfer_time = self.next_transfer(record.present_time + FAB_PERIOD)
        self.epoch_records.append(record)
        self.delivered.append(record)

    # ---- configuration -------------------------------------------------------

    def commit_arrives(self, now, config):
        self.commit_request = config
        self.commit_load(now)

    def commit_load(self, now):
        if self.commit_request is None or now < self.core_running_from:
            return
        spare = 1 - self.current
        if self.users[spare]:
            return
        self.slots[spare] = self.commit_request
        self.current = spare
        number = self.commit_request.number
        self.commit_request = None
        self.at(now + self.corner.ack_ns, self.commit_ack, number)

    def commit_ack(self, now, number):
        self.commit_busy = False
        self.in_force = number

    # ---- resets --------------------------------------------------------------

    def core_reset(self, now, end):
        if self.commit_request is not None or self.commit_busy:
            raise AmbiguousRun("core reset with a commit in progress")
        self.core_epoch += 1
        self.core_clear()
        self.fifo_flush()
        for name in COUNTER_ORDER[:-1]:
            self.counters[name].append((now, 0))
        self.core_running_from = end

        # presented record stays, the rest of the point FIFO is discarded
        held = None
        for record in self.epoch_records:
            if record.transfer_time < now:
                continue
            if held is None and record.present_time <= now:
                held = record
                continue
            record.lost = True
        self.fifo_blocked_until = end
        sent = [record for record in self.delivered
                if not record.lost and record.transfer_time >= self.stream_restart]
        closing = None
        if sent and not (sent[-1].value >> 63) & 1:
            fields = unpack_record(sent[-1].value)
            closing = Record(aborted_record(fields["set"], fields["sequence"]), now, 0)
            closing.present_time = fab_edge(max(now, held.transfer_time if held else now))
            closing.transfer_time = self.next_transfer(closing.present_time + FAB_PERIOD)
            self.delivered.append(closing)

        # Records written after the reset queue behind the held and aborted ones.
        self.epoch_records = [record for record in (held, closing) if record is not None]
        self.at(end, self.core_restart)

    def core_restart(self, now):
        self.slots[0] = self.held
        self.current = 0
        self.at(now + self.corner.ack_ns, self.commit_ack, self.held.number)

    def fabric_reset(self, now, end):
        if self.commit_busy:
            raise AmbiguousRun("fabric reset with a commit in progress")
        self.staging = dict(STAGING_RESET)
        self.stream_restart = now

        # Output register and point FIFO are discarded. Pairs that were
        # written whole are lost with them and stay counted in PAIRS.
        for record in self.epoch_records:
            if record.transfer_time >= now:
                record.lost = True
        self.epoch_records = []
        self.fifo_blocked_until = end + self.corner.return_ns

        # A pair part-way through its records drops the rest and is aborted.
        # One not yet begun is sent whole once the FIFO runs again.
        if self.pairing_state == "busy" and self.pairing_written > 0:
            self.count(now, "aborted")
            self.pairing_done(now, complete=False)

    # ---- testbench events ----------------------------------------------------

    def testbench_event(self, now, position):
        index, kind, address, parameter, data = self.events[position]
        if kind in (EVENT_WRITE, EVENT_WRITE_ERROR):
            error = self.ahb_write(now, address, data)
            expected = kind == EVENT_WRITE_ERROR
            if error != expected:
                raise ValueError("event {} at sample {}: write to 0x{:03x} gives {}".format(
                    position, index, address, "ERROR" if error else "OKAY"))
        elif kind == EVENT_READ:
            self.reads[position] = self.ahb_read(now, address)
        elif kind == EVENT_RESET:
            end = now + data + self.release_delay(parameter)
            if parameter & RESET_CORE and parameter & RESET_FABRIC:
                raise ValueError("core and fabric reset together are not modelled")
            if parameter & RESET_SAMPLE:
                self.at(now, self.sample_reset, end)
            if parameter & RESET_CORE:
                self.at(now, self.core_reset, end)
            if parameter & RESET_FABRIC:
                self.at(now, self.fabric_reset, end)
        elif kind == EVENT_READY_LOW:
            pass
        elif kind == EVENT_RATE:
            if index != 0:
                if self.ahb_write(now, ADDR_RATE, data & 1):
                    raise ValueError("rate switch at sample {} refused".format(index))
        elif kind == EVENT_END:
            self.at(now, self.end_of_run)
        else:
            raise ValueError("unknown event kind {}".format(kind))

    def sample_reset(self, now, end):
        self.counters["overflow"].append((now, 0))
        self.fifo_flush()
        self.core_at(now + self.corner.sync * CORE_PERIOD[self.slow_at(now)], self.sample_discard)

    def end_of_run(self, now):
        self.end_time = now

    # ---- AHB slave -----------------------------------------------------------

    def ahb_write(self, now, address, data):
        if address & 3:
            return True
        if address in STAGING_RESET:
            self.staging[address] = data & STAGING_MASK[address]
            return False
        if address == ADDR_RATE:
            if now < self.rate_busy_until:
                return True
            slow = bool(data & 1)
            self.rate_requested = slow
            if slow != self.rate_applied:
                self.rate_applied = slow
                self.rate_busy_until = now + 160 + 2 * FAB_PERIOD
            return False
        if address == ADDR_COMMIT:
            if not data & 1:
                return False
            if self.commit_busy:
                return True
            self.held = ConfigSet.from_staging(self.staging, self.next_number)
            self.next_number = (self.next_number + 1) & 7
            self.commit_busy = True
            self.at(now + self.corner.commit_ns, self.core_guard, self.core_epoch,
                    self.commit_arrives, (self.held,))
            return False
        return False

    def ahb_read(self, now, address):
        if address & 3:
            raise ValueError("misaligned read has no expected value")
        if address == ADDR_ID:
            return ID_VALUE
        if address in STAGING_RESET:
            return self.staging[address]
        if address == ADDR_RATE:
            busy = now < self.rate_busy_until
            if busy:
                raise AmbiguousRun("RATE read during a switch")
            slow = int(self.rate_applied)
            return int(self.rate_requested) | (slow << 16) | (slow << 17)
        if address == ADDR_COMMIT:
            return int(self.commit_busy) | (self.held.number << 4) | (self.in_force << 8)
        if address in ADDR_COUNTERS:
            return self.counter_at(ADDR_COUNTERS[address], now - self.corner.stale_ns)
        return 0

    # ---- results -------------------------------------------------------------

    def stream(self):
        kept = [record for record in self.delivered if not record.lost]
        kept.sort(key=lambda record: record.transfer_time)
        return [record.value for record in kept]

    def framing(self):
        return [(chirp.down, chirp.sequence, chirp.cut, () if chirp.cut else tuple(chirp.words))
                for chirp in self.chirps if chirp.peaks is not None]

    def ideal_stream(self):
        values = []
        for up, down in self.pairs:
            if up.cut or down.cut or down.peaks is None:
                continue
            config = up.config
            values += pair_records(up.peaks, down.peaks, config.gap_max, config.ratio_max,
                                   config.number, up.sequence)
        return values


# -----------------------------------------------------------------------------
# Corner agreement
# -----------------------------------------------------------------------------

def simulate(samples, events, peaks=PEAKS, corners=CORNERS):
    results = [Simulation(samples, events, corner, peaks).run() for corner in corners]
    reference = next((result for result in results if result.corner is NOMINAL), results[0])
    overflow = COUNTER_ORDER.index("overflow")
    for result in results:
        for what, mine, theirs in (("records", result.stream(), reference.stream()),
                                   ("counters", result.final_counters[:overflow],
                                    reference.final_counters[:overflow]),
                                   ("reads", result.reads, reference.reads),
                                   ("framing", result.framing(), reference.framing())):
            if mine != theirs:
                raise AmbiguousRun("{} differ between corners {} and {}".format(
                    what, result.corner.name, reference.corner.name))

    # How many samples a wait loses is a matter of latencies, so OVERFLOW is
    # given as the range over the corners.
    counts = [result.final_counters[overflow] for result in results]
    reference.overflow_range = (min(counts), max(counts))
    return reference


# -----------------------------------------------------------------------------
# FFT self-test
# -----------------------------------------------------------------------------

FFT_TOLERANCE = 6.0


def fft_self_test(frames=200, seed=1):
    rng = np.random.default_rng(seed)
    order = [bitrev8(i) for i in range(POINTS)]
    worst = 0.0
    for frame in range(frames):
        re = rng.integers(-16384, 16385, POINTS)
        im = rng.integers(-16384, 16385, POINTS)
        if frame == 0:
            re[:], im[:] = 16384, -16384
        elif frame == 1:
            re[:] = np.where(np.arange(POINTS) % 2, 16384, -16384)
            im[:] = 0
        elif frame == 2:
            tone = np.exp(2j * np.pi * 37 * np.arange(POINTS) / POINTS) * 16384
            re, im = np.round(tone.real).astype(int), np.round(tone.imag).astype(int)
        out_re, out_im = fft_array(re, im)
        if max(np.abs(out_re).max(), np.abs(out_im).max()) > 32767:
            raise AssertionError("FFT output leaves 16 bits in frame {}".format(frame))
        exact = np.fft.fft(re + 1j * im)[order] / POINTS
        error = max(np.abs(out_re - exact.real).max(), np.abs(out_im - exact.imag).max())
        worst = max(worst, float(error))
    if worst > FFT_TOLERANCE:
        raise AssertionError("FFT differs from numpy by {:.2f} LSB".format(worst))
    return worst


if __name__ == "__main__":
    print("FFT against numpy.fft.fft / 256: worst error {:.2f} LSB".format(fft_self_test()))
    sys.exit(0)
