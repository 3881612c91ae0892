import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import acq_model as model  # noqa: E402
import make_cases  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "passes", "bins", "bins2", "small")


@pytest.fixture(scope="module")
def built():
    cases = {case.name: case for case in make_cases.all_cases(32)}
    return {name: (case, make_cases.build(case, 32)) for name, case in cases.items()}


# CODE GENERATOR

@pytest.mark.parametrize("prn", range(1, 33))
def test_code_head_in_octal(prn):
    g1, g2 = make_cases.generator_states(prn, 0)
    chips = model.code_chips(g1, g2, 10)
    assert make_cases.octal_head(chips) == make_cases.CA_CODES[prn][3]


def test_advanced_state_matches_phase_selector():
    make_cases.check_codes()


def test_code_has_balance_of_gold_code():
    for prn in (1, 17, 32):
        chips = make_cases.ca_code(prn)
        assert chips.sum() in (511, 512)


# FORMATS

def test_capture_packing():
    rng = np.random.default_rng(7)
    samples = rng.integers(0, 16, model.SAMPLES)
    words = model.pack_capture(samples)
    assert len(words) == model.CAPTURE_WORDS
    assert words[-1] >> 48 == 0
    assert model.capture_location(1278) == (4, 254)
    assert words[1] & 0xF == samples[16]
    assert np.array_equal(model.unpack_capture(words), samples)


def test_sample_format():
    in_phase, quadrature = model.sample_values([0b0110, 0b1001, 0b0000])
    assert list(in_phase) == [-1, 3, 1]
    assert list(quadrature) == [3, -1, 1]
    assert list(model.sample_nibble(in_phase, quadrature)) == [0b0110, 0b1001, 0b0000]


def test_slot_round_trip():
    slot = model.Slot(g1=0x3FF, g2=0x155, fraction=1023, rate_offset=-32768,
                      carrier=-(1 << 23), delay=32767, whole_ms=127, delay_rate=-8192,
                      valid=1)
    words = model.encode_slot(slot)
    assert all(word < 1 << 28 for word in words)
    assert model.decode_slot([0] * 4 + words, 1) == slot
    assert (words[3] >> 22) & 1 == 1


def test_config_round_trip():
    config = model.Config(nsat=16, bins=8, mag_shift=15, thresh_k=255, bin_step=65535,
                          t0=-32768, dt=4095, b0=32767, db=4095, nt=64, nb=32,
                          tol=4095, cap=4095)
    assert model.decode_config(model.encode_config(config)) == config


# ARITHMETIC

def test_magnitude():
    assert model.magnitude(np.array([100]), np.array([-40]))[0] == 115
    assert model.magnitude(np.array([-7]), np.array([-32768]))[0] == 32768 + 1


def test_sums_saturate_at_full_scale():
    increments = np.full((10, 4), 7000)
    increments[:, 1] = 6553
    increments[:, 2] = 65535
    sums = model.lane_sums(increments)
    assert list(sums) == [65535, 65530, 65535, 65535]


def test_summary_takes_lowest_tap_among_equals():
    summary = model.lane_summary([5, 9, 3, 9, 1])
    assert (summary.best, summary.tap) == (9, 1)
    assert (summary.left, summary.right, summary.total) == (5, 3, 27)
    edge = model.lane_summary([8, 2, 1])
    assert (edge.left, edge.right) == (0, 2)


def test_detection_takes_lowest_bin_among_equals():
    lanes = [model.lane_summary(values) for values in ([1, 7, 2, 1], [7, 1, 1, 1])]
    config = model.Config(bins=2, thresh_k=8)
    slot = model.Slot(valid=1, delay=100)
    item = model.detect(lanes, slot, config, 24)
    assert (item.best, item.bin, item.tap, item.second) == (7, 0, 1, 1)
    assert item.noise == (11 - 7 - 1 - 2) + (10 - 7 - 0 - 1)


def test_second_peak_leaves_out_the_best_tap_and_its_neighbours_in_every_bin():
    # The same signal one bin away and one tap later is not a second peak.
    strong = [0] * 32
    strong[16] = 1000
    beside = [0] * 32
    beside[16], beside[17], beside[25] = 900, 500, 400
    lanes = [model.lane_summary(values) for values in (strong, beside)]
    item = model.detect(lanes, model.Slot(valid=1), model.Config(bins=2, thresh_k=8), 32)
    assert (item.best, item.tap, item.bin, item.second) == (1000, 16, 0, 400)


def test_second_peak_beside_a_wide_best():
    values = [0] * 24
    values[3], values[9], values[10], values[11] = 50, 80, 90, 100
    lanes = [model.lane_summary(values)]
    item = model.detect(lanes, model.Slot(valid=1), model.Config(bins=1, thresh_k=8), 24)
    assert (item.best, item.tap, item.second) == (100, 11, 80)


def test_delay_wraps_below_zero():
    slot = model.Slot(delay=5, whole_ms=0)
    assert model.measured_delay(slot, 15, 32) == (32768 - 11, 255)


# LANE AGAINST A SCALAR REFERENCE

COS = (2, 1, -1, -2, -2, -1, 1, 2)
SIN = (1, 2, 2, 1, -1, -2, -2, -1)


def scalar_lane(nibbles, slot, frequency, taps, mag_shift):
    g1, g2 = slot.g1, slot.g2
    phase = slot.fraction << 22
    history = []
    for _ in range(taps + model.SAMPLES):
        history.append(-1 if ((g1 >> 9) ^ (g2 >> 9)) & 1 else 1)
        phase += (1 << 31) + slot.rate_offset
        if phase >= 1 << 32:
            phase -= 1 << 32
            g1 = ((g1 << 1) & 0x3FF) | (((g1 >> 2) ^ (g1 >> 9)) & 1)
            feedback = 0
            for stage in (2, 3, 6, 8, 9, 10):
                feedback ^= (g2 >> (stage - 1)) & 1
            g2 = ((g2 << 1) & 0x3FF) | feedback

    sums = [0] * taps
    nco = 0
    in_phase_sums = [0] * taps
    quadrature_sums = [0] * taps
    for n, nibble in enumerate(nibbles):
        in_phase = (3 if nibble & 1 else 1) * (-1 if nibble & 2 else 1)
        quadrature = (3 if nibble & 4 else 1) * (-1 if nibble & 8 else 1)
        cosine, sine = COS[nco >> 21], SIN[nco >> 21]
        wiped_i = in_phase * cosine + quadrature * sine
        wiped_q = quadrature * cosine - in_phase * sine
        for k in range(taps):
            value = history[n - k + taps]
            in_phase_sums[k] += wiped_i * value
            quadrature_sums[k] += wiped_q * value
        nco = (nco + frequency) & 0xFFFFFF
        if n % model.SAMPLES_PER_MS == model.SAMPLES_PER_MS - 1:
            for k in range(taps):
                large = max(abs(in_phase_sums[k]), abs(quadrature_sums[k]))
                small = min(abs(in_phase_sums[k]), abs(quadrature_sums[k]))
                magnitude = large + (small >> 2) + (small >> 3)
                sums[k] = min(65535, sums[k] + (magnitude >> mag_shift))
            in_phase_sums = [0] * taps
            quadrature_sums = [0] * taps
    return sums


@pytest.mark.parametrize("name, pass_index, lane", [("bins2", 0, 0), ("passes", 0, 2)])
def test_lane_matches_scalar_reference(built, name, pass_index, lane):
    case, (samples, desc, config_values, snapshot) = built[name]
    config = model.decode_config(config_values)
    entry = model.pass_plan(config)[pass_index * model.LANES + lane]
    slot = model.decode_slot(desc, entry[2])
    frequency = model.lane_frequency(slot, config, entry[3])
    reference = scalar_lane(samples, slot, frequency, 32, config.mag_shift)
    assert list(snapshot.sums[pass_index, lane]) == reference


# SIGNALS AND SEARCH

def test_double_and_missing_steps_in_passes(built):
    case, (samples, desc, config, snapshot) = built["passes"]
    for slot_index, pairing, steps in ((2, 0, 2), (9, 1, 2), (5, 0, 0), (14, 1, 0)):
        slot = model.decode_slot(desc, slot_index)
        assert steps in make_cases.carry_pattern(slot, 32)[pairing]


# Descriptors hold the code state predicted for sample -TAPS/2, so the prediction
# lies on tap TAPS/2 and a signal up to TAPS/2 samples early is still in the window.
@pytest.mark.parametrize("offset", [-4, -3, 5])
def test_strong_signal_lands_on_planted_tap_and_bin(offset):
    satellite = make_cases.Satellite(prn=8, cn0=50.0, doppler=1234.0, delay=20000,
                                     whole_ms=70, doppler_error=-510.0,
                                     delay_error=offset * make_cases.SAMPLE_DELAY_UNITS)
    config = model.Config(nsat=1, bins=8, mag_shift=2, thresh_k=14, bin_step=2050,
                          nt=1, nb=1, cap=96)
    case = make_cases.Case("strong", 9, config, [satellite], 0, 0.0)
    for taps in model.ACCEPTED_TAPS:
        _, _, _, snapshot = make_cases.build(case, taps)
        item = snapshot.detections[0]
        assert (item.tap, item.bin, item.detected) == (taps // 2 + offset, 2, 1)
        assert item.delay == 20000 + 16 * offset


def test_time_search_finds_planted_offset(built):
    # One satellite leaves every time candidate equal, so bins2 is not asked.
    for name in CASE_NAMES:
        case, (_, _, _, snapshot) = built[name]
        if sum(item.detected for item in snapshot.detections) < 2:
            continue
        search = snapshot.search
        assert search.time == case.time_offset
        assert search.offset == int(case.common_offset) & 0x7FFF


def test_time_search_prefers_first_of_equal_scores():
    config = model.Config(nsat=1, t0=-5, dt=1, nt=3, b0=0, db=16, nb=4, tol=0, cap=4095)
    absent = [model.Detection(0, 0, 0, 0, 0, 0, 1, 0, 0)]
    result = model.time_search(absent, [model.Slot()], config, 32)
    assert (result.time_index, result.offset_index, result.score) == (0, 0, 0)
    assert result.time == (-5) & 0xFFFF


def test_absent_and_invalid_slots_are_not_detected(built):
    case, (_, _, _, snapshot) = built["workload"]
    for satellite, item in zip(case.satellites, snapshot.detections):
        if satellite.cn0 is None or not satellite.valid:
            assert not item.detected
        elif satellite.cn0 >= 40:
            assert item.detected


# COMMANDS

def captured(core):
    assert core.command(model.COMMAND_CAPTURE)
    core.capture_end()


def snapshot_cut_by_reset(core):
    captured(core)
    assert core.command(model.COMMAND_SNAPSHOT)
    core.reset()


def readout_cut_by_reset(core, snapshot):
    captured(core)
    assert core.command(model.COMMAND_SNAPSHOT)
    assert core.readout(snapshot, 32)
    core.reset()


def scan_then_reset(core):
    core.sequence, core.invalid, core.capture_valid, core.map_armed = 0x8001, 1, 1, 1
    core.reset()


@pytest.mark.parametrize("history", ["first command", "capture alone", "snapshot cut by reset",
                                     "readout cut by reset", "scan then reset"])
def test_readout_before_a_snapshot_is_rejected(built, history):
    _, (_, _, _, snapshot) = built["small"]
    core = model.Core()
    if history == "capture alone":
        captured(core)
    elif history == "snapshot cut by reset":
        snapshot_cut_by_reset(core)
    elif history == "readout cut by reset":
        readout_cut_by_reset(core, snapshot)
    elif history == "scan then reset":
        scan_then_reset(core)
    valid = core.capture_valid
    assert core.readout(snapshot, 32) == []
    assert (core.rejected, core.sequence, core.capture_valid) == (1, 0, valid)
    assert core.command(model.COMMAND_CAPTURE)
    assert core.rejected == 0


def test_snapshot_without_a_valid_capture_arms_the_readout(built):
    _, (_, _, _, snapshot) = built["small"]
    core = model.Core()
    assert core.command(model.COMMAND_SNAPSHOT)
    beats = core.readout(snapshot, 32)
    assert core.rejected == 0
    assert beats == model.map_packets(model.used_sums(snapshot.sums, snapshot.config), 32, 1, 1)
    headers = [data for data, _ in beats[::1 + 32 // 4]]
    assert len(headers) == 128
    assert all(model.field(data, 16, 17) == 1 | 1 << 16 for data in headers)


def test_readout_after_a_snapshot_streams_the_case_map(built):
    _, (_, _, _, snapshot) = built["small"]
    core = model.Core()
    captured(core)
    assert core.readout(snapshot, 32) == []
    assert core.command(model.COMMAND_SNAPSHOT)
    assert not core.command(model.COMMAND_READOUT, busy=True)
    assert core.readout(snapshot, 32) == snapshot.map_beats
    assert core.rejected == 0


# CASE FILES

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name):
    folder = CASES / name
    assert folder.is_dir(), f"{folder} missing: run model/make_cases.py"
    taps = model.case_taps(folder)
    snapshot = model.run_case(folder, taps)
    lines = (folder / "expected.hex").read_text().split()
    assert lines == model.beat_lines(snapshot.beats)
    assert (folder / "map.hex").read_text().split() == model.beat_lines(snapshot.map_beats)
    assert len((folder / "samples.hex").read_text().split()) == model.SAMPLES
    assert len((folder / "desc.hex").read_text().split()) == model.DESC_WORDS


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_rebuild_exactly(name):
    folder = CASES / name
    assert folder.is_dir(), f"{folder} missing: run model/make_cases.py"
    taps = model.case_taps(folder)
    case = next(case for case in make_cases.all_cases(taps) if case.name == name)
    samples, desc, config, _ = make_cases.build(case, taps)
    assert model.read_hex(folder / "samples.hex") == [int(value) for value in samples]
    assert model.read_hex(folder / "desc.hex") == desc
    assert model.read_hex(folder / "config.hex") == config


def test_packet_layout():
    item = model.Detection(best=0xABCD, second=0x1234, tap=31, bin=7, noise=0xFFFFFF,
                           detected=1, valid=1, delay=0x7FFF, whole_ms=0xFF)
    beats = model.satellite_packet(15, item, 1, 1)
    assert beats[0] == (0x1 | 2 << 8 | 1 << 16 | 1 << 32 | 15 << 33, 0)
    assert beats[1] == (0xABCD | 0x1234 << 16 | 31 << 32 | 7 << 37 | 1 << 40 | 1 << 41, 0)
    assert beats[2] == (0xFFFFFF | 0x7FFF << 24 | 0xFF << 39, 1)
    lines = model.beat_lines(beats)
    assert lines[-1] == "20000000000000000" and lines[-2].startswith("1")


def test_unused_lanes_still_run(built):
    _, (_, _, _, snapshot) = built["bins"]
    assert model.pass_count(snapshot.config) == 3
    assert (2, 7) in snapshot.sums and (3, 0) not in snapshot.sums


def test_bins2_saturates_both_bins(built):
    _, (_, _, _, snapshot) = built["bins2"]
    item = snapshot.detections[0]
    assert (item.best, item.bin) == (65535, 0)
    assert item.second < 65535
