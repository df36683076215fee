# Roach-TSC model tests

import random
import subprocess
import sys
from pathlib import Path

import pytest

import tsc_model as model

TAPS_VALUES = (3, 4, 5)


def zero_set(taps):
    return [[0] * taps for _ in range(model.BRANCHES)]


def word_stream(count, seed):
    generator = random.Random(seed)
    return [[generator.randint(-2048, 2047) for _ in range(model.LANES)] for _ in range(count)]


# Package

def test_package_taps_in_range():
    assert model.taps_from_package() in TAPS_VALUES


@pytest.mark.parametrize("taps", TAPS_VALUES)
def test_package_tables_are_rounded_lagrange(taps):
    table = model.nominal_coefficients(taps)
    assert table == model.lagrange_coefficients(taps)
    centre = model.centre_tap(taps)
    assert table[0] == [256 if i == centre else 0 for i in range(taps)]


# Tile arithmetic

@pytest.mark.parametrize("value, expected", [
    (2, 0), (6, 2), (10, 2), (14, 4), (-2, 0), (-6, -2), (-10, -2), (-14, -4),
    (1, 0), (3, 1), (5, 1), (7, 2), (-1, 0), (-3, -1), (-5, -1), (-7, -2), (0, 0),
])
def test_round_half_even(value, expected):
    assert model.round_quarter_half_even(value) == expected


@pytest.mark.parametrize("value, expected", [
    (8186, 2046), (8188, 2047), (8189, 2047), (8190, 2047), (8191, 2047), (40000, 2047),
    (-8192, -2048), (-8194, -2048), (-8195, -2048), (-8198, -2048), (-40000, -2048),
])
def test_round_then_saturate(value, expected):
    assert model.saturate(model.round_quarter_half_even(value), 12) == expected


def test_ties_through_the_tile():
    taps = 4
    coefficients = zero_set(taps)
    coefficients[0][0] = 2
    cases = {64: 0, 192: 2, 320: 2, -64: 0, -192: -2, -320: -2, 160: 1, -160: -1}
    for sample, expected in cases.items():
        assert model.tile_output([sample, 0, 0, 0], coefficients, 0) == expected


def test_saturation_through_the_tile():
    coefficients = [[511] * 4, [0] * 4, [0] * 4, [0] * 4]
    assert model.tile_output([2047] * 4, coefficients, 0) == 2047
    assert model.tile_output([-2048] * 4, coefficients, 0) == -2048
    coefficients = [[256, 256, 0, 0], [0] * 4, [0] * 4, [0] * 4]
    # b0 = 4 * (x0 + x1), so 2047.5 rounds to 2048 and saturates
    assert model.tile_output([1024, 1023, 0, 0], coefficients, 0) == 2047
    assert model.tile_output([-1024, -1025, 0, 0], coefficients, 0) == -2048


def test_floor_in_branch_and_horner():
    taps = 4
    coefficients = zero_set(taps)
    coefficients[0][0] = 1
    assert model.tile_branches([-1, 0, 0, 0], coefficients)[0] == -1
    assert model.tile_horner([5, 0, 0, -1], 1) == 4
    assert model.tile_horner([5, 0, 0, 1], -1) == 5
    assert model.tile_horner([5, 0, 0, 1], 1) == 5
    assert model.tile_horner([0, 0, -1024, 0], 512) == -256
    assert model.tile_horner([0, 0, -1023, 0], 512) == -256


@pytest.mark.parametrize("taps", TAPS_VALUES)
def test_nominal_set_with_zero_delay_is_exact(taps):
    coefficients = model.nominal_coefficients(taps)
    centre = model.centre_tap(taps)
    generator = random.Random(taps)
    windows = [[generator.randint(-2048, 2047) for _ in range(taps)] for _ in range(2000)]
    windows += [[2047] * taps, [-2048] * taps, [(-2048, 2047)[i % 2] for i in range(taps)]]
    for window in windows:
        assert model.tile_output(window, coefficients, 0) == window[centre]


@pytest.mark.parametrize("taps", TAPS_VALUES)
def test_positive_delay_word_delays(taps):
    coefficients = model.nominal_coefficients(taps)
    centre = model.centre_tap(taps)
    n = 40
    ramp = lambda t: 20 * t
    window = [ramp(n - i) for i in range(taps)]
    for delay in (-512, -256, 0, 256, 511):
        expected = ramp(n - centre - delay / 1024)
        assert abs(model.tile_output(window, coefficients, delay) - expected) <= 1.5


def test_wide_random_values_stay_in_range():
    generator = random.Random(7)
    for _ in range(3000):
        taps = generator.choice(TAPS_VALUES)
        coefficients = [[generator.randint(-512, 511) for _ in range(taps)] for _ in range(4)]
        window = [generator.randint(-2048, 2047) for _ in range(taps)]
        delay = generator.randint(-512, 511)
        branches = model.tile_branches(window, coefficients)
        assert all(-(1 << 17) <= b < (1 << 17) for b in branches)
        value = branches[3]
        for j in (2, 1, 0):
            value = ((value * delay) >> 10) + branches[j]
            assert -(1 << 18) <= value < (1 << 18)


# Tile cycle model

def test_tile_latency_is_ten_edges():
    tile = model.TileModel(taps=4)
    assert tile.edge(1, 1, 0, 0, 0, 0, [0] * 4) is None
    tile.edge(0, 1, 0, 0, 0, 0, [0] * 4)
    outputs = [tile.edge(1, 1, 0, 0, 0, 0, [0, 777, 0, 0] if e == 0 else [0] * 4) for e in range(12)]
    assert outputs == [0] * 9 + [777, 0, 0]


def test_tile_swap_takes_effect_at_the_loaded_sample():
    tile = model.TileModel(taps=4)
    tile.edge(0, 1, 0, 0, 0, 0, [0] * 4)
    tile.edge(1, 1, 1, model.DELAY_ADDRESS, 300, 0, [0] * 4)
    window = [100, 200, 400, 800]
    outputs = [tile.edge(1, 1, 0, 0, 0, e == 5, window) for e in range(20)]
    old = model.tile_output(window, tile.nominal, 0)
    new = model.tile_output(window, tile.nominal, 300)
    assert old != new
    assert outputs[9:] == [old] * 5 + [new] * 6


def test_tile_write_and_swap_at_one_edge():
    tile = model.TileModel(taps=4)
    tile.edge(0, 1, 0, 0, 0, 0, [0] * 4)
    tile.edge(1, 1, 1, model.DELAY_ADDRESS, 100, 0, [0] * 4)
    tile.edge(1, 1, 1, model.DELAY_ADDRESS, 200, 1, [0] * 4)
    assert tile.active["delay"] == 100
    assert tile.shadow["delay"] == 200
    tile.edge(1, 1, 0, 0, 0, 1, [0] * 4)
    assert tile.active["delay"] == 200


def test_tile_ignores_unused_addresses():
    tile = model.TileModel(taps=4)
    tile.edge(0, 1, 0, 0, 0, 0, [0] * 4)
    for address in (4, 5, 6, 7, 12, 15, 20, 28, 29, 30):
        tile.edge(1, 1, 1, address, 0x155, 0, [0] * 4)
    assert tile.shadow["coefficients"] == model.nominal_coefficients(4)
    tile.edge(1, 1, 1, 8 * 3 + 2, 0x3FF, 0, [0] * 4)
    assert tile.shadow["coefficients"][3][2] == -1


def test_tile_run_low_holds_and_reset_clears():
    tile = model.TileModel(taps=4)
    tile.edge(0, 1, 0, 0, 0, 0, [0] * 4)
    for e in range(10):
        tile.edge(1, 1, 0, 0, 0, 0, [0, 10 * (e + 1), 0, 0])
    assert tile.sample_out == 10
    for _ in range(5):
        assert tile.edge(1, 0, 0, 0, 0, 0, [0, 999, 0, 0]) == 10
    assert tile.edge(1, 1, 0, 0, 0, 0, [0] * 4) == 20
    assert tile.edge(0, 0, 1, 0, 5, 1, [0] * 4) == 0
    assert tile.shadow["coefficients"] == model.nominal_coefficients(4)


def test_tile_model_matches_block_stream():
    words = word_stream(20, 3)
    taps = 4
    flat = [value for word in words for value in word]
    tile = model.TileModel(taps=taps)
    tile.edge(0, 1, 0, 0, 0, 0, [0] * taps)
    lane = 2
    outputs = []
    for m in range(len(words)):
        n = 16 * m + lane
        window = [flat[n - i] if n - i >= 0 else 0 for i in range(taps)]
        outputs.append(tile.edge(1, 1, 0, 0, 0, 0, window))
    outputs += [tile.edge(1, 1, 0, 0, 0, 0, [0] * taps) for _ in range(9)]
    nominal = model.nominal_coefficients(taps)
    expected = model.block_outputs(words, [(0, [nominal] * 16, [0] * 16)], taps=taps)
    assert outputs[9:] == [word[lane] for word in expected]


# Block datapath

@pytest.mark.parametrize("taps", TAPS_VALUES)
def test_block_windows_cross_the_previous_word(taps):
    words = word_stream(6, taps)
    nominal = model.nominal_coefficients(taps)
    centre = model.centre_tap(taps)
    outputs = model.block_outputs(words, [(0, [nominal] * 16, [0] * 16)], taps=taps)
    flat = [value for word in words for value in word]
    for m, word in enumerate(outputs):
        for k in range(16):
            n = 16 * m + k
            assert word[k] == (flat[n - centre] if n >= centre else 0)


def test_block_valid_low_enters_as_zero_and_swap_word():
    taps = 4
    words = word_stream(8, 11)
    valid = [1, 1, 0, 1, 1, 1, 1, 1]
    nominal = model.nominal_coefficients(taps)
    delays = [37 * k - 300 for k in range(16)]
    configurations = [(0, [nominal] * 16, [0] * 16), (5, [nominal] * 16, delays)]
    outputs = model.block_outputs(words, configurations, valid=valid, taps=taps)
    assert outputs[2][1:] == [0] * 15
    assert outputs[3][0] == 0
    flat = [value for m, word in enumerate(words) for value in (word if valid[m] else [0] * 16)]
    for m in range(8):
        for k in range(16):
            n = 16 * m + k
            window = [flat[n - i] if n - i >= 0 else 0 for i in range(taps)]
            delay = delays[k] if m >= 5 else 0
            assert outputs[m][k] == model.tile_output(window, nominal, delay)


def test_pack_and_unpack_lanes():
    lanes = [-2048, 2047, -1, 0] * 4
    assert model.unpack_lanes(model.pack_lanes(lanes)) == lanes
    assert model.pack_lanes([1] + [0] * 15) == 1
    assert model.pack_lanes([0, -1] + [0] * 14) == 0xFFF << 12


# Calibration

def test_reference_slot_format():
    assert model.reference_slot(-4096, -1) == 0b11 << 14 | 0x1000
    assert model.reference_slot(4094, 1) == 0b01 << 14 | 0x0FFE
    assert model.reference_slot(-2, 0) == 0x1FFE
    for value in (-4096, -2, 0, 4094):
        for slope in (-1, 0, 1):
            assert model.decode_reference_slot(model.reference_slot(value, slope)) == (value, slope)


def test_memory_rows_and_slots():
    reference_words = list(range(1024))
    observation_words = [w + 5000 for w in range(1024)]
    memories = model.memory_images(reference_words, observation_words)
    assert memories[0][0] == 0 and memories[1][0] == 256 and memories[3][255] == 1023
    assert memories[4][0] == 5000 and memories[7][255] == 6023
    pairs = [{"reference": k, "slope": 0, "observation": -k} for k in range(4096)]
    reference_words, observation_words = model.capture_words(pairs)
    assert reference_words[1] == 4 | 5 << 16 | 6 << 32 | 7 << 48
    assert observation_words[0] >> 48 == 0x10000 - 3


def test_first_observation_index():
    taps, centre = 4, 1
    for j_start in (0, 17, 1000):
        for registered in (0, 160, 16000, 5 * 1000 + 300):
            for A in (5, 7, 255):
                j_first = model.first_observation_index(j_start, 0, A, taps, registered)
                assert (j_first - j_start - 32) % 64 == 0 and j_first >= j_start + 32
                assert A * j_first - centre - 1 >= registered
                if j_first >= j_start + 96:
                    assert A * (j_first - 64) - centre - 1 < registered


def test_first_observation_index_wraps():
    j_first = model.first_observation_index(2**32 - 10, 0, 5, 4, 2**32 - 1600)
    assert j_first == 22
    j_first = model.first_observation_index(2**32 - 10, 0, 5, 4, 200)
    assert j_first == 22 + 64


def test_pass_phases_are_distinct_per_word():
    for A, K in ((5, 5), (7, 9), (255, 255), (5, 13)):
        phases = model.pair_phases(12345, A, K)
        for w in range(1024):
            assert len(set(phases[4 * w:4 * w + 4])) == 4
        assert all(phases.count(p) == 256 for p in range(16))


def test_lms_threshold_step_and_clamp():
    delays = [0, 0, 0, 510, -511, 100]
    accumulators = [3, -3, 2, 256, -256, -2]
    assert model.lms_update(delays, accumulators, 4, 2) == [4, -4, 0, 511, -512, 100]
    assert model.lms_update([0], [0], 4, 0) == [0]
    assert model.lms_update([0], [1], 4, 0) == [4]


def loop_case(samples, skews, delays, iterations, taps=4, step=8, threshold=0, A=5, K=5):
    return model.simulate_loop(samples, skews, delays, iterations, A=A, K=K, step=step,
                               threshold=threshold, taps=taps)


@pytest.mark.parametrize("j_start", [0, 1, 63, 1237, 70001])
def test_pairing_is_exact_for_any_first_index(j_start):
    taps = 4
    samples = model.sine_samples(1500, 0.0371, 0.3)
    nominal = model.nominal_coefficients(taps)
    outputs = model.CachedSequence(lambda n: model.output_sample(samples, n, [nominal] * 16, [0] * 16, taps)
                                   if n >= 0 else 0)
    n0 = 40
    observations = model.observation_stream(outputs, [0] * 16, n0, 7)
    j_first = model.first_observation_index(j_start, n0, 7, taps, 16 * (j_start // 3))
    pairs = model.capture_pairs(samples, observations, n0, 7, 9, j_first, taps)
    assert all(p["observation"] == 8 * p["reference"] for p in pairs)
    assert any(p["slope"] for p in pairs)


def test_two_start_phases_give_consistent_accumulators():
    taps, A, K, n0 = 4, 5, 7, 100
    samples = model.sine_samples(1000, 0.0917, 1.1)
    skews = [0, 40, -40, 0, 80, 0, 0, -80, 0, 0, 20, 0, 0, 0, -20, 0]
    nominal = model.nominal_coefficients(taps)
    outputs = model.CachedSequence(lambda n: model.output_sample(samples, n, [nominal] * 16, [0] * 16, taps)
                                   if n >= 0 else 0)
    observations = model.observation_stream(outputs, skews, n0, A)
    results = []
    for j_start in (3, 3 + 29 + 64 * 5):
        j_first = model.first_observation_index(j_start, n0, A, taps, 0)
        reference_words, observation_words = model.capture(samples, observations, n0, A, K, j_first, taps)
        results.append(model.correlate(reference_words, observation_words, n0 + A * j_first, A, K))
    first, second = results
    for k in range(16):
        assert model.sign(first[k]) == model.sign(-skews[k]) == model.sign(second[k])
        assert abs(first[k] - second[k]) <= 40


# Design review cases

def test_offset_and_skewed_lanes_converge():
    skews = [0] * 16
    skews[5] = 60
    skews[9] = -40
    delays = [0] * 16
    delays[3] = 100
    step = 8
    history = loop_case(model.sine_samples(1000, 0.1), skews, delays, 18, step=step)
    tail = [entry["delays"] for entry in history[-4:]]
    for delays in tail:
        assert abs(delays[3]) <= step
        assert abs(delays[5] + skews[5]) <= 2 * step
        assert abs(delays[9] + skews[9]) <= 2 * step
        assert delays[0] == 0
    assert len({d[3] for d in tail}) == 2


@pytest.mark.parametrize("taps", (3, 5))
def test_offset_and_skewed_lanes_converge_for_other_taps(taps):
    skews = [0] * 16
    skews[7] = 50
    delays = [0] * 16
    delays[2] = 40
    step = 8
    history = loop_case(model.sine_samples(1000, 0.1), skews, delays, 11, taps=taps, step=step)
    for entry in history[-3:]:
        assert abs(entry["delays"][2]) <= step
        assert abs(entry["delays"][7] + skews[7]) <= 2 * step


def test_lane_without_skew_stays_at_zero():
    history = loop_case(model.sine_samples(1000, 0.1), [0] * 16, [0] * 16, 3)
    for entry in history:
        assert entry["accumulators"] == [0] * 16
        assert entry["updated"] == [0] * 16


@pytest.mark.parametrize("taps", TAPS_VALUES)
def test_locked_sine_of_period_sixteen_keeps_every_lane_at_zero(taps):
    samples = model.sine_samples(2040, 1 / 16, 0.2)
    history = loop_case(samples, [0] * 16, [0] * 16, 3, taps=taps)
    for entry in history:
        assert entry["accumulators"] == [0] * 16
        assert entry["updated"] == [0] * 16


def test_centre_tap_reference_on_even_taps():
    taps = 4
    samples = model.sine_samples(2040, 1 / 16, 0.2)
    nominal = model.nominal_coefficients(taps)
    for n in range(100, 132):
        y = model.output_sample(samples, n, [nominal] * 16, [0] * 16, taps)
        assert 2 * y == model.reference_value(samples, n - 1)


def test_sample_file_through_the_command_line(tmp_path):
    taps = model.taps_from_package()
    centre = model.centre_tap(taps)
    generator = random.Random(11)
    samples = [generator.randint(-2048, 2047) for _ in range(4 * model.LANES)]
    source = tmp_path / "samples.txt"
    source.write_text("".join(f"{value}\n" for value in samples))
    script = Path(__file__).resolve().parent / "run_samples.py"
    result = subprocess.run([sys.executable, str(script), str(source)], capture_output=True, text=True, check=True)
    outputs = [int(line) for line in result.stdout.split()]
    assert outputs == [samples[n - centre] if n >= centre else 0 for n in range(len(samples))]
