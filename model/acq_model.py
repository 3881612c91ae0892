#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

SAMPLES = 20460
SAMPLES_PER_MS = 2046
MILLISECONDS = 10
CAPTURE_WORDS = 1279
CAPTURE_RAM_WORDS = 256
DESC_WORDS = 64
DESC_WORD_BITS = 28
SLOTS = 16
LANES = 8
PASSES = 16
CODE_LENGTH = 1023
SUM_MAX = 65535
ACCEPTED_TAPS = (24, 28, 32)

TYPE_SATELLITE = 0x01
TYPE_TIME_SEARCH = 0x02
TYPE_MAP = 0x03
END_MARK = "20000000000000000"


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# CAPTURE PACKING

def pack_capture(samples):
    nibbles = np.zeros(CAPTURE_WORDS * 16, dtype=np.uint64)
    nibbles[:SAMPLES] = np.asarray(samples, dtype=np.uint64) & 0xF
    shifts = np.arange(16, dtype=np.uint64) * np.uint64(4)
    words = np.bitwise_or.reduce(nibbles.reshape(CAPTURE_WORDS, 16) << shifts, axis=1)
    return [int(word) for word in words]


def capture_location(word):
    return word // CAPTURE_RAM_WORDS, word % CAPTURE_RAM_WORDS


def unpack_capture(words):
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.arange(16, dtype=np.uint64) * np.uint64(4)
    nibbles = (words[:, None] >> shifts) & np.uint64(0xF)
    return nibbles.reshape(-1)[:SAMPLES].astype(np.int64)


def sample_values(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.int64)
    in_phase = (1 + 2 * (nibbles & 1)) * (1 - 2 * ((nibbles >> 1) & 1))
    quadrature = (1 + 2 * ((nibbles >> 2) & 1)) * (1 - 2 * ((nibbles >> 3) & 1))
    return in_phase, quadrature


def sample_nibble(in_phase, quadrature):
    nibbles = (np.abs(in_phase) == 3).astype(np.int64)
    nibbles |= (in_phase < 0).astype(np.int64) << 1
    nibbles |= (np.abs(quadrature) == 3).astype(np.int64) << 2
    nibbles |= (quadrature < 0).astype(np.int64) << 3
    return nibbles


# DESCRIPTOR SLOT

SLOT_FIELDS = (
    ("g1", 0, 10, False),
    ("g2", 10, 10, False),
    ("fraction", 20, 10, False),
    ("rate_offset", 30, 16, True),
    ("carrier", 46, 24, True),
    ("delay", 70, 15, False),
    ("whole_ms", 85, 7, False),
    ("delay_rate", 92, 14, True),
    ("valid", 106, 1, False),
)


@dataclass
class Slot:
    g1: int = 0
    g2: int = 0
    fraction: int = 0
    rate_offset: int = 0
    carrier: int = 0
    delay: int = 0
    whole_ms: int = 0
    delay_rate: int = 0
    valid: int = 0


def decode_slot(words, slot):
    bits = 0
    for index in range(4):
        bits |= (words[4 * slot + index] & 0xFFFFFFF) << (DESC_WORD_BITS * index)
    values = {}
    for name, low, width, is_signed in SLOT_FIELDS:
        raw = field(bits, low, width)
        values[name] = signed(raw, width) if is_signed else raw
    return Slot(**values)


def encode_slot(slot):
    bits = 0
    for name, low, width, _ in SLOT_FIELDS:
        value = getattr(slot, name)
        limit = 1 << width
        if not -limit <= value < limit:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        bits |= (value & (limit - 1)) << low
    return [field(bits, DESC_WORD_BITS * index, DESC_WORD_BITS) for index in range(4)]


# CONFIGURATION

@dataclass
class Config:
    nsat: int = 1
    bins: int = 1
    mag_shift: int = 0
    thresh_k: int = 0
    bin_step: int = 0
    t0: int = 0
    dt: int = 0
    b0: int = 0
    db: int = 0
    nt: int = 1
    nb: int = 1
    tol: int = 0
    cap: int = 0


def decode_config(values):
    plan, bin_step, ts_time, ts_offset, ts_grid, ts_limit = values
    return Config(
        nsat=field(plan, 0, 4) + 1,
        bins=1 << field(plan, 4, 2),
        mag_shift=field(plan, 8, 4),
        thresh_k=field(plan, 16, 8),
        bin_step=field(bin_step, 0, 16),
        t0=signed(field(ts_time, 0, 16), 16),
        dt=field(ts_time, 16, 12),
        b0=field(ts_offset, 0, 15),
        db=field(ts_offset, 15, 12),
        nt=field(ts_grid, 0, 6) + 1,
        nb=field(ts_grid, 6, 5) + 1,
        tol=field(ts_limit, 0, 12),
        cap=field(ts_limit, 12, 12),
    )


def encode_config(config):
    plan = ((config.nsat - 1) | (config.bins.bit_length() - 1) << 4
            | config.mag_shift << 8 | config.thresh_k << 16)
    ts_time = (config.t0 & 0xFFFF) | config.dt << 16
    ts_offset = (config.b0 & 0x7FFF) | config.db << 15
    ts_grid = (config.nt - 1) | (config.nb - 1) << 6
    ts_limit = config.tol | config.cap << 12
    values = [plan, config.bin_step, ts_time, ts_offset, ts_grid, ts_limit]
    if decode_config(values) != config:
        raise ValueError(f"configuration out of range: {config}")
    return values


# PASS PLAN

def pass_count(config):
    return -(-config.nsat * config.bins // LANES)


def pass_plan(config):
    """(pass, lane, satellite, bin) of every lane that runs."""
    return [(pair // LANES, pair % LANES, pair // config.bins, pair % config.bins)
            for pair in range(pass_count(config) * LANES)]


# CODE GENERATOR

def g1_step(state):
    feedback = ((state >> 2) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def g2_step(state):
    feedback = ((state >> 1) ^ (state >> 2) ^ (state >> 5) ^ (state >> 7)
                ^ (state >> 8) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def code_chips(g1, g2, count=CODE_LENGTH):
    """Chip sequence (0 or 1) from the given register states on."""
    chips = np.zeros(count, dtype=np.int64)
    for index in range(count):
        chips[index] = ((g1 ^ g2) >> 9) & 1
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return chips


def code_steps(slot, taps):
    """Register steps taken before each sample from -TAPS to the last."""
    phase = slot.fraction << 22
    increment = (1 << 31) + slot.rate_offset
    index = np.arange(taps + SAMPLES, dtype=np.int64)
    return (phase + index * increment) >> 32


def replica(slot, taps):
    """Replica values (+1 or -1) of samples -TAPS to 20,459."""
    # Both LFSRs are maximal, so every state (all zeros too) repeats within
    # 1023 steps and one period of chips serves the whole snapshot.
    chips = code_chips(slot.g1, slot.g2)
    steps = code_steps(slot, taps)
    return 1 - 2 * chips[steps % CODE_LENGTH]


# CARRIER NCO AND WIPEOFF

CARRIER_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
CARRIER_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


def lane_frequency(slot, config, bin_index):
    return (slot.carrier + (bin_index - config.bins // 2) * config.bin_step) & 0xFFFFFF


def carrier(frequency):
    phase = (np.arange(SAMPLES, dtype=np.int64) * frequency) & 0xFFFFFF
    sector = phase >> 21
    return CARRIER_COS[sector], CARRIER_SIN[sector]


def wipeoff(in_phase, quadrature, frequency):
    cosine, sine = carrier(frequency)
    return in_phase * cosine + quadrature * sine, quadrature * cosine - in_phase * sine


# TAP CORRELATION

def wrap16(values):
    return ((values + 0x8000) & 0xFFFF) - 0x8000


def correlate(wiped, code, taps):
    """Accumulators of every millisecond and tap, shape (lanes, 10, TAPS).

    wiped holds one row of wiped samples per lane, all lanes sharing code.
    """
    # Tap k multiplies sample n by replica n - k, which is code[n - k + TAPS].
    windows = np.lib.stride_tricks.sliding_window_view(code, SAMPLES)[taps:0:-1]
    windows = windows.reshape(taps, MILLISECONDS, SAMPLES_PER_MS)
    rows = np.asarray(wiped).reshape(-1, MILLISECONDS, SAMPLES_PER_MS)
    sums = np.einsum("lmn,kmn->lmk", rows, windows)
    return wrap16(sums)


# MAGNITUDE

def magnitude(in_phase, quadrature):
    first = np.abs(in_phase)
    second = np.abs(quadrature)
    larger = np.maximum(first, second)
    smaller = np.minimum(first, second)
    return larger + (smaller >> 2) + (smaller >> 3)


# LANE RAM SUMS

def lane_sums(increments):
    """Saturating sums over the millisecond axis (axis -2)."""
    increments = np.asarray(increments, dtype=np.int64)
    total = np.zeros(increments.shape[:-2] + increments.shape[-1:], dtype=np.int64)
    for ms in range(increments.shape[-2]):
        total = np.minimum(SUM_MAX, total + increments[..., ms, :])
    return total


# LANE SUMMARY

@dataclass
class LaneSummary:
    best: int
    tap: int
    left: int
    right: int
    total: int
    sums: list


def lane_summary(sums):
    sums = [int(value) for value in sums]
    tap = max(range(len(sums)), key=lambda index: (sums[index], -index))
    return LaneSummary(
        best=sums[tap],
        tap=tap,
        sums=sums,
        left=sums[tap - 1] if tap > 0 else 0,
        right=sums[tap + 1] if tap + 1 < len(sums) else 0,
        total=sum(sums),
    )


# DETECTION

@dataclass
class Detection:
    best: int
    second: int
    tap: int
    bin: int
    noise: int
    detected: int
    valid: int
    delay: int
    whole_ms: int


def detect(lanes, slot, config, taps):
    """Combine the summaries of one satellite's lanes, in bin order."""
    winner = max(range(len(lanes)), key=lambda index: (lanes[index].best, -index))
    best = lanes[winner]
    # Second peak: the largest sum in any bin more than one tap from the best tap.
    second = max(value for lane in lanes for index, value in enumerate(lane.sums)
                 if abs(index - best.tap) > 1)
    noise = sum(lane.total - lane.best - lane.left - lane.right for lane in lanes)
    cells = config.bins * (taps - 3)
    detected = int(bool(slot.valid) and 8 * best.best * cells >= config.thresh_k * noise)
    delay, whole_ms = measured_delay(slot, best.tap, taps)
    return Detection(best.best, second, best.tap, winner, noise, detected, slot.valid,
                     delay, whole_ms)


# DELAY

def measured_delay(slot, tap, taps):
    delay = slot.delay + 16 * (tap - taps // 2)
    return delay % (1 << 15), (slot.whole_ms + (delay >> 15)) % 256


# TIME SEARCH

@dataclass
class SearchResult:
    time_index: int
    offset_index: int
    score: int
    count: int
    time: int
    offset: int


def residuals(offsets, rates, times, shifts):
    """Signed 15-bit residuals, shape (satellites, times, shifts)."""
    offsets = np.asarray(offsets, dtype=np.int64)[:, None, None]
    rates = np.asarray(rates, dtype=np.int64)[:, None, None]
    times = np.asarray(times, dtype=np.int64)[None, :, None]
    shifts = np.asarray(shifts, dtype=np.int64)[None, None, :]
    raw = offsets - ((rates * times) >> 12) - shifts
    return ((raw + 0x4000) & 0x7FFF) - 0x4000


def time_search(detections, slots, config, taps):
    index_t = np.arange(config.nt, dtype=np.int64)
    index_b = np.arange(config.nb, dtype=np.int64)
    times = config.t0 + index_t * config.dt
    shifts = config.b0 + index_b * config.db
    found = [s for s, item in enumerate(detections) if item.detected]
    offsets = [16 * (detections[s].tap - taps // 2) for s in found]
    rates = [slots[s].delay_rate for s in found]
    residual = residuals(offsets, rates, times, shifts)
    scores = np.minimum(np.abs(residual), config.cap).sum(axis=0)
    flat = int(np.argmin(scores))
    i, j = divmod(flat, config.nb)
    count = int((np.abs(residual[:, i, j]) <= config.tol).sum())
    return SearchResult(i, j, int(scores[i, j]), count,
                        (config.t0 + i * config.dt) & 0xFFFF,
                        (config.b0 + j * config.db) & 0x7FFF)


# PACKETS

def header(kind, beats, sequence, invalid, slot=0, lane=0):
    return (kind | beats << 8 | (sequence & 0xFFFF) << 16 | (invalid & 1) << 32
            | slot << 33 | lane << 37)


def packet(kind, payload, sequence, invalid, slot=0, lane=0):
    words = [header(kind, len(payload), sequence, invalid, slot, lane)] + list(payload)
    return [(word, int(index == len(words) - 1)) for index, word in enumerate(words)]


def satellite_packet(slot_index, item, sequence, invalid):
    first = (item.best | item.second << 16 | item.tap << 32 | item.bin << 37
             | item.detected << 40 | item.valid << 41)
    second = item.noise | item.delay << 24 | item.whole_ms << 39
    return packet(TYPE_SATELLITE, [first, second], sequence, invalid, slot_index)


def search_packet(result, sequence, invalid):
    payload = (result.time_index | result.offset_index << 6 | result.score << 11
               | result.count << 27 | result.time << 32 | result.offset << 48)
    return packet(TYPE_TIME_SEARCH, [payload], sequence, invalid)


def map_packets(sums, taps, sequence, invalid):
    """Map readout of all passes and lanes; passes and lanes not used read as zero."""
    beats = []
    for pass_index in range(PASSES):
        for lane in range(LANES):
            taps_sums = sums.get((pass_index, lane), [0] * taps)
            payload = [sum(int(taps_sums[4 * word + index]) << (16 * index)
                           for index in range(4)) for word in range(taps // 4)]
            beats += packet(TYPE_MAP, payload, sequence, invalid, pass_index, lane)
    return beats


def used_sums(sums, config):
    return {key: row for key, row in sums.items() if (8 * key[0] + key[1]) // config.bins < config.nsat}


def beat_lines(beats):
    return [f"{last << 64 | data:017x}" for data, last in beats] + [END_MARK]


# SNAPSHOT

@dataclass
class Snapshot:
    config: Config
    slots: list
    sums: dict
    detections: list
    search: SearchResult
    beats: list
    map_beats: list


def run_snapshot(samples, desc_words, config_values, taps, sequence=1, invalid=0):
    if taps not in ACCEPTED_TAPS:
        raise ValueError(f"TAPS must be one of {ACCEPTED_TAPS}")
    config = decode_config(config_values)
    slots = [decode_slot(desc_words, s) for s in range(SLOTS)]
    in_phase, quadrature = sample_values(unpack_capture(pack_capture(samples)))

    # Lanes of one satellite share the replica, so they are run together.
    plan = pass_plan(config)
    sums = {}
    for satellite in sorted({entry[2] for entry in plan}):
        lanes = [entry for entry in plan if entry[2] == satellite]
        slot = slots[satellite]
        code = replica(slot, taps)
        wiped = [wipeoff(in_phase, quadrature, lane_frequency(slot, config, entry[3]))
                 for entry in lanes]
        accumulators_i = correlate([pair[0] for pair in wiped], code, taps)
        accumulators_q = correlate([pair[1] for pair in wiped], code, taps)
        increments = magnitude(accumulators_i, accumulators_q) >> config.mag_shift
        totals = lane_sums(increments)
        for entry, row in zip(lanes, totals):
            sums[entry[0], entry[1]] = row

    detections = []
    for satellite in range(config.nsat):
        summaries = [lane_summary(sums[entry[0], entry[1]]) for entry in plan
                     if entry[2] == satellite]
        detections.append(detect(summaries, slots[satellite], config, taps))
    search = time_search(detections, slots, config, taps)

    beats = []
    for satellite, item in enumerate(detections):
        beats += satellite_packet(satellite, item, sequence, invalid)
    beats += search_packet(search, sequence, invalid)
    map_beats = map_packets(used_sums(sums, config), taps, sequence, invalid)
    return Snapshot(config, slots, sums, detections, search, beats, map_beats)


# COMMANDS

COMMAND_CAPTURE = 1
COMMAND_SNAPSHOT = 2
COMMAND_READOUT = 4


@dataclass
class Core:
    """Command state of the core. reset() stands for core_rst_n, which also ends a scan test."""
    sequence: int = 0
    invalid: int = 0
    capture_valid: int = 0
    map_armed: int = 0
    rejected: int = 0

    def reset(self):
        self.sequence = 0
        self.invalid = 0
        self.capture_valid = 0
        self.map_armed = 0
        self.rejected = 0

    def command(self, code, busy=False):
        """True when the core takes the command. A readout before any snapshot since the
        reset is rejected like a command to a busy core."""
        self.rejected = int(busy or (code == COMMAND_READOUT and not self.map_armed))
        if self.rejected:
            return False
        if code == COMMAND_CAPTURE:
            self.capture_valid = 0
        elif code == COMMAND_SNAPSHOT:
            self.sequence = (self.sequence + 1) & 0xFFFF
            self.invalid = int(not self.capture_valid)
            self.map_armed = 1
        return True

    def capture_end(self, whole=True):
        self.capture_valid = int(whole)

    def readout(self, snapshot, taps):
        """Beats of a readout command: the map of the last snapshot started, or none."""
        if not self.command(COMMAND_READOUT):
            return []
        return map_packets(used_sums(snapshot.sums, snapshot.config), taps, self.sequence, self.invalid)


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def case_taps(folder):
    """TAPS of a case, from the beat count of its first map packet."""
    first = int((Path(folder) / "map.hex").read_text().split()[0], 16)
    return 4 * field(first, 8, 8)


def run_case(folder, taps=None):
    folder = Path(folder)
    taps = case_taps(folder) if taps is None else taps
    return run_snapshot(read_hex(folder / "samples.hex"), read_hex(folder / "desc.hex"),
                        read_hex(folder / "config.hex"), taps)


def main():
    parser = argparse.ArgumentParser(description="Compare case files with the model.")
    parser.add_argument("cases", nargs="+", help="case folders")
    parser.add_argument("--taps", type=int, help="default: from map.hex")
    arguments = parser.parse_args()

    failures = 0
    for folder in map(Path, arguments.cases):
        snapshot = run_case(folder, arguments.taps)
        for name, beats in (("expected.hex", snapshot.beats), ("map.hex", snapshot.map_beats)):
            same = (folder / name).read_text().split() == beat_lines(beats)
            failures += not same
            print(f"{folder / name}: {'match' if same else 'MISMATCH'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
