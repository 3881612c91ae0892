#!/usr/bin/env python3
import argparse
import math
import sys
import textwrap
import time
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import acq_model as model  # noqa: E402

SAMPLE_RATE = 2.046e6
L1_FREQUENCY = 1575.42e6
LIGHT_SPEED = 299792458.0
WAVELENGTH = LIGHT_SPEED / L1_FREQUENCY
DELAY_UNIT_METRES = LIGHT_SPEED * 1e-3 / 32768
CHIPS_PER_DELAY_UNIT = model.CODE_LENGTH / 32768
SAMPLE_DELAY_UNITS = 32768 / model.SAMPLES_PER_MS

# C/A CODE

# PRN: G2 phase selector stages, G2 delay in chips, first ten chips in octal
CA_CODES = {
    1: (2, 6, 5, 0o1440), 2: (3, 7, 6, 0o1620), 3: (4, 8, 7, 0o1710),
    4: (5, 9, 8, 0o1744), 5: (1, 9, 17, 0o1133), 6: (2, 10, 18, 0o1455),
    7: (1, 8, 139, 0o1131), 8: (2, 9, 140, 0o1454), 9: (3, 10, 141, 0o1626),
    10: (2, 3, 251, 0o1504), 11: (3, 4, 252, 0o1642), 12: (5, 6, 254, 0o1750),
    13: (6, 7, 255, 0o1764), 14: (7, 8, 256, 0o1772), 15: (8, 9, 257, 0o1775),
    16: (9, 10, 258, 0o1776), 17: (1, 4, 469, 0o1156), 18: (2, 5, 470, 0o1467),
    19: (3, 6, 471, 0o1633), 20: (4, 7, 472, 0o1715), 21: (5, 8, 473, 0o1746),
    22: (6, 9, 474, 0o1763), 23: (1, 3, 509, 0o1063), 24: (4, 6, 512, 0o1706),
    25: (5, 7, 513, 0o1743), 26: (6, 8, 514, 0o1761), 27: (7, 9, 515, 0o1770),
    28: (8, 10, 516, 0o1774), 29: (1, 6, 859, 0o1127), 30: (2, 7, 860, 0o1453),
    31: (3, 8, 861, 0o1625), 32: (4, 9, 862, 0o1712),
}


def shift_register(stages, feedback_stages):
    feedback = 0
    for stage in feedback_stages:
        feedback ^= stages[stage - 1]
    return [feedback] + stages[:-1]


def g1_sequence(count):
    stages = [1] * 10
    states = []
    for _ in range(count):
        states.append(stages)
        stages = shift_register(stages, (3, 10))
    return states


def g2_sequence(count):
    stages = [1] * 10
    states = []
    for _ in range(count):
        states.append(stages)
        stages = shift_register(stages, (2, 3, 6, 8, 9, 10))
    return states


G1_STATES = g1_sequence(model.CODE_LENGTH)
G2_STATES = g2_sequence(model.CODE_LENGTH)


def ca_code(prn):
    """Chips 0 to 1022 (0 or 1) through the G2 phase selector."""
    first, second, _, _ = CA_CODES[prn]
    return np.array([g1[9] ^ g2[first - 1] ^ g2[second - 1]
                     for g1, g2 in zip(G1_STATES, G2_STATES)], dtype=np.int64)


def octal_head(chips):
    return int("".join(str(int(chip)) for chip in chips[:10]), 2)


def register_bits(stages):
    return sum(bit << index for index, bit in enumerate(stages))


def generator_states(prn, chip):
    """G1 and G2 register fields for chip of the PRN, G2 advanced by its delay."""
    delay = CA_CODES[prn][2]
    g1 = G1_STATES[chip % model.CODE_LENGTH]
    g2 = G2_STATES[(chip - delay) % model.CODE_LENGTH]
    return register_bits(g1), register_bits(g2)


def check_codes():
    for prn, (_, _, _, head) in CA_CODES.items():
        chips = ca_code(prn)
        if octal_head(chips) != head:
            raise AssertionError(f"PRN {prn}: head {octal_head(chips):o}, not {head:o}")
        g1, g2 = generator_states(prn, 0)
        if not np.array_equal(model.code_chips(g1, g2), chips):
            raise AssertionError(f"PRN {prn}: advanced G2 state gives another code")


# SATELLITES AND DESCRIPTORS

@dataclass
class Satellite:
    prn: int
    cn0: float | None                # dB-Hz, None when absent
    doppler: float                   # predicted carrier Doppler, Hz
    delay: int                       # predicted sub-millisecond delay p
    whole_ms: int                    # predicted whole milliseconds W
    doppler_error: float = 0.0       # true minus predicted, Hz
    valid: int = 1
    rate_offset: int | None = None   # code NCO offset when not from Doppler
    delay_error: float | None = None  # true minus predicted delay when not planted

    def code_rate_offset(self):
        if self.rate_offset is not None:
            return self.rate_offset
        return round(2**31 * self.doppler / L1_FREQUENCY)

    def delay_rate(self):
        range_rate = -self.doppler * WAVELENGTH
        return round(range_rate * 1e-3 / DELAY_UNIT_METRES * 4096)


def descriptor(satellite, taps):
    rate_offset = satellite.code_rate_offset()
    chips_per_sample = (2**31 + rate_offset) / 2**32

    # Replica at sample -TAPS carries the code phase predicted for sample -TAPS/2.
    start = (-(taps // 2) * chips_per_sample
             - satellite.delay * CHIPS_PER_DELAY_UNIT) % model.CODE_LENGTH
    chip = int(math.floor(start))
    fraction = min(1023, int(math.floor((start - chip) * 1024)))
    g1, g2 = generator_states(satellite.prn, chip)
    return model.Slot(
        g1=g1, g2=g2, fraction=fraction, rate_offset=rate_offset,
        carrier=round(satellite.doppler * 2**24 / SAMPLE_RATE),
        delay=satellite.delay, whole_ms=satellite.whole_ms,
        delay_rate=satellite.delay_rate(), valid=satellite.valid)


def true_delay_error(satellite, time_offset, common_offset):
    if satellite.delay_error is not None:
        return satellite.delay_error
    return satellite.delay_rate() * time_offset / 4096 + common_offset


def expected_tap(satellite, time_offset, common_offset, taps):
    error = true_delay_error(satellite, time_offset, common_offset)
    return taps // 2 + round(error / SAMPLE_DELAY_UNITS)


def expected_bin(satellite, config):
    """Bin of the true Doppler, a fraction of .5 being a signal between two bins."""
    if config.bins == 1:
        return 0.0
    step = config.bin_step * SAMPLE_RATE / 2**24
    offset = satellite.doppler_error / step
    if abs(abs(offset - math.floor(offset)) - 0.5) < 0.01:
        return config.bins // 2 + math.floor(offset) + 0.5
    return float(config.bins // 2 + round(offset))


# SIGNAL

def synthesize(satellites, time_offset, common_offset, seed):
    rng = np.random.default_rng(seed)
    noise = rng.standard_normal((2, model.SAMPLES))
    signal = noise[0] + 1j * noise[1]
    index = np.arange(model.SAMPLES, dtype=np.float64)

    for satellite in satellites:
        if satellite.cn0 is None:
            continue
        doppler = satellite.doppler + satellite.doppler_error
        if satellite.rate_offset is None:
            chips_per_sample = 0.5 * (1 + doppler / L1_FREQUENCY)
        else:
            chips_per_sample = (2**31 + satellite.rate_offset) / 2**32
        delay = satellite.delay + true_delay_error(satellite, time_offset, common_offset)
        phase = index * chips_per_sample - delay * CHIPS_PER_DELAY_UNIT
        chips = ca_code(satellite.prn)[np.floor(phase).astype(np.int64) % model.CODE_LENGTH]
        amplitude = math.sqrt(2 * 10 ** (satellite.cn0 / 10) / SAMPLE_RATE)
        carrier_phase = 2 * np.pi * (doppler * index / SAMPLE_RATE + rng.random())
        signal += amplitude * (1 - 2 * chips) * np.exp(1j * carrier_phase)

    # Two-bit quantizer with its threshold at the total rms of each rail
    threshold = math.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    in_phase = np.where(signal.real < 0, -1, 1) * np.where(np.abs(signal.real) > threshold, 3, 1)
    quadrature = np.where(signal.imag < 0, -1, 1) * np.where(np.abs(signal.imag) > threshold, 3, 1)
    return model.sample_nibble(in_phase, quadrature)


# CASES

@dataclass
class Case:
    name: str
    seed: int
    config: model.Config
    satellites: list
    time_offset: int        # true minus assumed time, ms
    common_offset: float    # common delay offset, delay units
    text: str = ""


def random_satellites(rng, entries, doppler_error=900.0):
    satellites = []
    for prn, cn0, valid in entries:
        satellites.append(Satellite(
            prn=prn, cn0=cn0, valid=valid,
            doppler=float(rng.uniform(-4000, 4000)),
            delay=int(rng.integers(0, 32768)),
            whole_ms=int(rng.integers(66, 86)),
            doppler_error=float(rng.uniform(-doppler_error, doppler_error * 0.75))))
    return satellites


def carry_pattern(slot, taps):
    """Register steps in each pair of samples, for both pairings."""
    carries = np.diff(model.code_steps(slot, taps))
    first = carries[0:-1:2] + carries[1::2]
    second = carries[1:-1:2] + carries[2::2]
    return first, second


def place_slip(rng, satellite, taps, pairing, steps):
    """Choose the delay so that a pair of that pairing takes 0 or 2 steps mid-snapshot."""
    for _ in range(20000):
        candidate = replace(satellite, delay=int(rng.integers(0, 32768)))
        patterns = carry_pattern(descriptor(candidate, taps), taps)
        where = np.flatnonzero(patterns[pairing] == steps)
        if len(where) and 2000 < 2 * where[0] < model.SAMPLES - 2000:
            return candidate
    raise RuntimeError("no code phase gives the wanted step")


def workload_case():
    rng = np.random.default_rng(101)
    entries = [(3, 48.0, 1), (7, 44.0, 1), (11, 38.0, 1), (14, 47.0, 1),
               (17, None, 1), (19, 42.0, 1), (21, 36.0, 1), (22, 49.0, 1),
               (24, 43.0, 1), (25, None, 1), (28, 46.0, 0), (30, 40.0, 1),
               (31, 37.0, 1), (1, 45.0, 1), (6, None, 1), (9, 41.0, 1)]
    config = model.Config(nsat=16, bins=8, mag_shift=2, thresh_k=14, bin_step=2050,
                          t0=-8000, dt=250, nt=64, b0=-256 & 0x7FFF, db=16, nb=32,
                          tol=24, cap=96)
    text = ("Sixteen slots by eight 250 Hz bins. Five strong signals (one of them in "
            "slot 10, which is invalid), three medium and five weak ones, and three "
            "absent PRNs. The assumed time is 1250 ms early (i = 37) and the common "
            "offset is -16 delay units (j = 15).")
    return Case("workload", 1, config, random_satellites(rng, entries), 1250, -16.0,
                text=text)


def passes_case(taps):
    rng = np.random.default_rng(106)
    prns = [2, 4, 5, 8, 10, 12, 13, 15, 16, 18, 20, 23, 26, 27, 29, 32]
    strengths = [46, 43, 48, 41, 45, 44, 42, 47, 43, 49, 41, 45, 44, 46, 42, 48]
    satellites = random_satellites(rng, [(prn, float(cn0), 1) for prn, cn0
                                         in zip(prns, strengths)], doppler_error=120.0)

    # Rate offsets far from the Doppler ones give a pair of samples with two
    # register steps (or none) within the snapshot, in each pairing.
    slips = {2: (30000, 0, 2), 9: (31000, 1, 2), 5: (-30000, 0, 0), 14: (-31000, 1, 0)}
    for slot, (rate_offset, pairing, steps) in slips.items():
        wanted = replace(satellites[slot], rate_offset=rate_offset)
        satellites[slot] = place_slip(rng, wanted, taps, pairing, steps)

    config = model.Config(nsat=16, bins=1, mag_shift=1, thresh_k=14, bin_step=2050,
                          t0=-1750, dt=1000, nt=4, b0=-48 & 0x7FFF, db=16, nb=8,
                          tol=24, cap=96)
    text = ("Sixteen slots by one bin, so two passes of eight generators, each lane with "
            "its own PRN and code phase. Code rate offsets follow the Doppler except in "
            "slots 2 and 9 (+30000 and +31000, a pair of samples with two register "
            "steps in either pairing) and slots 5 and 14 (-30000 and -31000, a pair "
            "with none). BIN_STEP is set and must have no effect with one bin.")
    return Case("passes", 2, config, satellites, 1250, -16.0, text=text)


def bins_case():
    rng = np.random.default_rng(103)
    entries = [(6, 41.0, 1), (13, 40.0, 1), (20, 56.0, 1), (27, 42.0, 1), (32, 40.0, 1)]
    satellites = random_satellites(rng, entries, doppler_error=450.0)

    # Strong signal in the middle of bin 1
    strong = satellites[2]
    centre = (round(strong.doppler * 2**24 / SAMPLE_RATE) - 4100) * SAMPLE_RATE / 2**24
    strong.doppler_error = centre - strong.doppler

    config = model.Config(nsat=5, bins=4, mag_shift=3, thresh_k=14, bin_step=4100,
                          t0=-750, dt=1000, nt=4, b0=-64 & 0x7FFF, db=16, nb=8,
                          tol=24, cap=96)
    text = ("Five slots by four 500 Hz bins, so three passes with the last one used by "
            "lanes 0 to 3. Slot 2 holds a 56 dB-Hz signal in the middle of bin 1, beside "
            "weak signals in the other slots.")
    return Case("bins", 3, config, satellites, 1250, -16.0, text=text)


def bins2_case():
    rng = np.random.default_rng(105)
    entries = [(2, 64.0, 1), (9, 45.0, 1), (16, 44.0, 1), (23, None, 1), (30, 46.0, 1)]
    satellites = random_satellites(rng, entries, doppler_error=200.0)

    # Strong signal halfway between the two bins, so both saturate
    strong = satellites[0]
    edge = (round(strong.doppler * 2**24 / SAMPLE_RATE) - 2050) * SAMPLE_RATE / 2**24
    strong.doppler_error = edge - strong.doppler

    config = model.Config(nsat=5, bins=2, mag_shift=0, thresh_k=72, bin_step=4100,
                          t0=-750, dt=1000, nt=4, b0=-64 & 0x7FFF, db=16, nb=8,
                          tol=24, cap=96)
    text = ("Five slots by two 500 Hz bins with MAG_SHIFT 0. Slot 0 holds a 64 dB-Hz "
            "signal halfway between its two bins, so both lanes saturate at 65535 and "
            "the lower bin wins the tie. THRESH_K is 72 (nine times the noise mean), so "
            "only the strong signal is detected, and every bit of THRESH_K decides a "
            "detection. The second pass is used by lanes 0 and 1 only.")
    return Case("bins2", 5, config, satellites, 1250, -16.0, text=text)


def small_case():
    rng = np.random.default_rng(104)
    satellites = random_satellites(rng, [(5, 46.0, 1), (12, 42.0, 1)])
    config = model.Config(nsat=2, bins=8, mag_shift=2, thresh_k=14, bin_step=2050,
                          t0=-750, dt=1000, nt=4, b0=-32 & 0x7FFF, db=16, nb=4,
                          tol=24, cap=96)
    text = "Two slots by eight 250 Hz bins, two passes, both signals present."
    return Case("small", 4, config, satellites, 1250, -16.0, text=text)


def all_cases(taps):
    return [workload_case(), passes_case(taps), bins_case(), bins2_case(), small_case()]


# OUTPUT

def descriptor_words(case, taps):
    words = []
    for slot in range(model.SLOTS):
        if slot < len(case.satellites):
            words += model.encode_slot(descriptor(case.satellites[slot], taps))
        else:
            words += model.encode_slot(model.Slot())
    return words


def build(case, taps):
    samples = synthesize(case.satellites, case.time_offset, case.common_offset, case.seed)
    desc = descriptor_words(case, taps)
    config = model.encode_config(case.config)
    snapshot = model.run_snapshot(samples, desc, config, taps)
    return samples, desc, config, snapshot


def write_case(folder, samples, desc, config, snapshot):
    folder.mkdir(parents=True, exist_ok=True)
    model.write_hex(folder / "samples.hex", samples, 1)
    model.write_hex(folder / "desc.hex", desc, 7)
    model.write_hex(folder / "config.hex", config, 8)
    (folder / "expected.hex").write_text("\n".join(model.beat_lines(snapshot.beats)) + "\n")
    (folder / "map.hex").write_text("\n".join(model.beat_lines(snapshot.map_beats)) + "\n")


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(),
             rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in rows[1:]]
    return lines + [rule]


def case_table(case, snapshot, taps):
    rows = [["slot", "PRN", "C/N0", "planted tap", "planted bin", "tap", "bin", "best",
             "detected"]]
    for slot, (satellite, item) in enumerate(zip(case.satellites, snapshot.detections)):
        present = satellite.cn0 is not None
        rows.append([
            str(slot), str(satellite.prn),
            f"{satellite.cn0:.0f}" if present else "absent",
            str(expected_tap(satellite, case.time_offset, case.common_offset, taps))
            if present else "..",
            f"{expected_bin(satellite, case.config):g}" if present else "..",
            str(item.tap), str(item.bin), str(item.best),
            "yes" if item.detected else ("invalid slot" if not item.valid else "no")])
    return simple_table(rows)


def readme(cases, snapshots, taps):
    lines = [
        "Test cases", "==========", "",
        "Every file below this folder is written by ``model/make_cases.py``. The cases "
        f"were generated for ``TAPS`` = {taps} with::", "",
        f"   python3 model/make_cases.py --taps {taps} --out tests/cases", "",
        "Each case rebuilds exactly from its seed. The model is run on the written "
        "samples, descriptors and configuration, so ``expected.hex`` and ``map.hex`` "
        "hold the beats of the engine at that ``TAPS``. Map packets of passes that the "
        "snapshot did not run carry zero words, which must not be compared.",
        "",
        "In the tables below, the planted tap and bin come from the synthetic signal "
        "(a bin ending in .5 lies between two bins). The tap, bin, best sum and "
        "detection are the results in ``expected.hex``. A signal that falls between "
        "two taps can peak on either of them.", "",
    ]
    for case, snapshot in zip(cases, snapshots):
        search = snapshot.search
        lines += [case.name, "-" * len(case.name), "", textwrap.fill(case.text, 80, break_on_hyphens=False), "",
                  f"Time search winner: i = {search.time_index}, j = {search.offset_index}, "
                  f"score {search.score}, {search.count} satellites within TOL.", ""]
        lines += case_table(case, snapshot, taps) + [""]
    return "\n".join(textwrap.fill(line, 80, break_on_hyphens=False) if len(line) > 80 and not line.startswith("=")
                     else line for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--taps", type=int, default=32, choices=model.ACCEPTED_TAPS)
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()

    start = time.monotonic()
    check_codes()
    out = Path(arguments.out)
    cases = all_cases(arguments.taps)
    snapshots = []
    for case in cases:
        samples, desc, config, snapshot = build(case, arguments.taps)
        write_case(out / case.name, samples, desc, config, snapshot)
        snapshots.append(snapshot)
        found = sum(item.detected for item in snapshot.detections)
        print(f"{case.name}: {found} of {case.config.nsat} detected, "
              f"{len(snapshot.beats)} beats, {time.monotonic() - start:.1f} s")
    (out / "README.rst").write_text(readme(cases, snapshots, arguments.taps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
