# Roach-TSC model

import math
import re
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "tsc_pkg.sv"

LANES = 16
BRANCHES = 4
SAMPLE_BITS = 12
COEFFICIENT_BITS = 10
DELAY_BITS = 10
OBSERVATION_BITS = 16
REFERENCE_BITS = 13
DELAY_ADDRESS = 31
CAPTURE_PAIRS = 4096
CAPTURE_WORDS = 1024
MEMORY_ROWS = 256
COUNT_MODULUS = 1 << 32


# Package constants

def _package_text(path=None):
    return Path(path or PACKAGE_PATH).read_text()


def taps_from_package(path=None):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", _package_text(path))
    if match is None:
        raise ValueError("TAPS not found in the package")
    return int(match.group(1))


def _parse_table(text, taps):
    match = re.search(r"if\s*\(TAPS\s*==\s*%d\)\s*begin(.*?)endcase" % taps, text, re.S)
    if match is None:
        raise ValueError("nominal table for %d taps not found in the package" % taps)
    table = [[0] * taps for _ in range(BRANCHES)]
    for address, value in re.findall(r"(\d+)\s*:\s*value\s*=\s*(-?\d+)\s*;", match.group(1)):
        branch, tap = divmod(int(address), 8)
        if branch >= BRANCHES or tap >= taps:
            raise ValueError("nominal table for %d taps has an entry outside the set" % taps)
        table[branch][tap] = int(value)
    return table


def nominal_coefficients(taps=None, path=None):
    text = _package_text(path)
    if taps is None:
        taps = taps_from_package(path)
    return _parse_table(text, taps)


def centre_tap(taps):
    return (taps - 1) // 2


def lagrange_coefficients(taps):
    """Nominal set from its definition, to check the package tables."""
    from fractions import Fraction
    centre = centre_tap(taps)
    if taps == 3:
        used = [0, 1, 2]
    else:
        used = [centre - 1, centre, centre + 1, centre + 2]
    table = [[0] * taps for _ in range(BRANCHES)]
    for i in used:
        # Tap i sits at time -i, and the output is wanted at -centre - mu.
        polynomial = [Fraction(1)]
        for m in used:
            if m == i:
                continue
            scale = Fraction(1, m - i)
            constant = Fraction(m - centre) * scale
            linear = -scale
            product = [Fraction(0)] * (len(polynomial) + 1)
            for power, value in enumerate(polynomial):
                product[power] += value * constant
                product[power + 1] += value * linear
            polynomial = product
        for power, value in enumerate(polynomial):
            scaled = value * 256
            rounded = math.floor(abs(scaled) + Fraction(1, 2))
            table[power][i] = rounded if scaled >= 0 else -rounded
    return table


# Integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def round_quarter_half_even(value):
    quotient = value >> 2
    remainder = value & 3
    if remainder > 2 or (remainder == 2 and quotient & 1):
        quotient += 1
    return quotient


# Tile arithmetic

def tile_branches(window, coefficients):
    return [sum(h * x for h, x in zip(row, window)) >> 6 for row in coefficients]


def tile_horner(branches, delay):
    value = branches[3]
    for j in (2, 1, 0):
        value = ((value * delay) >> 10) + branches[j]
    return value


def tile_output(window, coefficients, delay):
    """window[i] is x(n - i), coefficients[j][i] is h[j][i]."""
    value = tile_horner(tile_branches(window, coefficients), delay)
    return saturate(round_quarter_half_even(value), SAMPLE_BITS)


class TileModel:
    """Cycle model of farrow_tile at its ports, one call per rising edge.

    A swap at an edge where run is low is not modelled: the specification
    does not say which set a sample waiting in the window bank then uses.
    """

    STAGES = 10

    def __init__(self, taps=None, nominal=None):
        self.taps = taps or taps_from_package()
        self.nominal = nominal or nominal_coefficients(self.taps)
        self.known = False
        self.shadow = None
        self.active = None
        self.pipeline = [None] * self.STAGES
        self.sample_out = None

    def _reset(self):
        self.known = True
        self.shadow = {"coefficients": [row[:] for row in self.nominal], "delay": 0}
        self.active = {"coefficients": [row[:] for row in self.nominal], "delay": 0}
        self.pipeline = [None] * self.STAGES
        self.sample_out = 0

    def edge(self, rst_n, run, cfg_write, cfg_address, cfg_data, cfg_swap, window):
        if not rst_n:
            self._reset()
            return self.sample_out
        if not self.known:
            return None
        if run and cfg_swap:
            in_use = self.shadow
        else:
            in_use = self.active
        if run:
            entry = (list(window), [row[:] for row in in_use["coefficients"]], in_use["delay"])
            self.pipeline = [entry] + self.pipeline[:-1]
            last = self.pipeline[-1]
            self.sample_out = 0 if last is None else tile_output(*last)
        if cfg_swap:
            self.active = {"coefficients": [row[:] for row in self.shadow["coefficients"]],
                           "delay": self.shadow["delay"]}
        if cfg_write:
            data = wrap(cfg_data, COEFFICIENT_BITS)
            branch, tap = divmod(cfg_address, 8)
            if cfg_address == DELAY_ADDRESS:
                self.shadow["delay"] = data
            elif tap < self.taps:
                self.shadow["coefficients"][branch][tap] = data
        return self.sample_out


# Block datapath

def pack_lanes(lanes, bits=SAMPLE_BITS):
    word = 0
    for k, value in enumerate(lanes):
        word |= to_unsigned(value, bits) << (bits * k)
    return word


def unpack_lanes(word, count=LANES, bits=SAMPLE_BITS):
    return [wrap(word >> (bits * k), bits) for k in range(count)]


def window_for(samples, n, taps):
    """samples(n) gives input sample n, and 0 before sample 0."""
    return [samples(n - i) if n - i >= 0 else 0 for i in range(taps)]


def block_outputs(words, configurations, valid=None, taps=None):
    """Map input word m to output word m.

    configurations is a list of (first_word, coefficient_sets, delays) in word
    order, the first with first_word 0. coefficient_sets[k] is tile k's set
    and delays[k] its delay word. A later entry models a swap whose first
    new word is first_word.
    """
    taps = taps or taps_from_package()
    zero = [0] * LANES
    registered = [list(word) if valid is None or valid[m] else zero for m, word in enumerate(words)]
    flat = [value for word in registered for value in word]
    outputs = []
    current = 0
    for m in range(len(registered)):
        while current + 1 < len(configurations) and configurations[current + 1][0] <= m:
            current += 1
        _, sets, delays = configurations[current]
        word = []
        for k in range(LANES):
            n = LANES * m + k
            window = [flat[n - i] if n - i >= 0 else 0 for i in range(taps)]
            word.append(tile_output(window, sets[k], delays[k]))
        outputs.append(word)
    return outputs


def output_sample(samples, n, coefficient_sets, delays, taps):
    lane = n % LANES
    return tile_output(window_for(samples, n, taps), coefficient_sets[lane], delays[lane])


# Analog test model

# Lane skews are in 1/1024 of a sample, positive when the lane is late.
def observed_sample(outputs, n, skews):
    skew = skews[n % LANES]
    slope = outputs(n + 1) - outputs(n - 1)
    lag = (skew * slope) >> 7
    return saturate(16 * outputs(n) - lag, OBSERVATION_BITS)


def observation_stream(outputs, skews, n0, A):
    """Observation sample j shows output sample n0 + A * j."""
    return lambda j: observed_sample(outputs, (n0 + A * j) % COUNT_MODULUS, skews)


# Calibration

def reference_value(samples, q):
    return 2 * samples(q)


def slope_sign(samples, q):
    return sign(samples(q + 1) - samples(q - 1))


def reference_slot(value, slope):
    slope_bits = {0: 0, 1: 1, -1: 3}[slope]
    return to_unsigned(value, REFERENCE_BITS) | (slope_bits << 14)


def decode_reference_slot(slot):
    value = wrap(slot, REFERENCE_BITS)
    slope = {0: 0, 1: 1, 3: -1}[(slot >> 14) & 3]
    return value, slope


def is_not_before(n, mark):
    return (n - mark) % COUNT_MODULUS < COUNT_MODULUS // 2


def first_observation_index(j_start, n0, A, taps, samples_registered):
    """j_first for a capture that starts after samples_registered input samples."""
    centre = centre_tap(taps)
    t = 0
    while True:
        j_first = (j_start + 32 + 64 * t) % COUNT_MODULUS
        n_first = (n0 + A * j_first) % COUNT_MODULUS
        if is_not_before((n_first - centre - 1) % COUNT_MODULUS, samples_registered % COUNT_MODULUS):
            return j_first
        t += 1


def capture_pairs(samples, observations, n0, A, K, j_first, taps):
    """The 4096 kept pairs as dictionaries, samples(n) and observations(j) as callables."""
    centre = centre_tap(taps)
    pairs = []
    for k in range(CAPTURE_PAIRS):
        j = (j_first + K * k) % COUNT_MODULUS
        n = (n0 + A * j) % COUNT_MODULUS
        q = n - centre
        value = reference_value(samples, q)
        slope = slope_sign(samples, q)
        pairs.append({"j": j, "n": n, "q": q, "phase": n % LANES,
                      "reference": value, "slope": slope,
                      "observation": observations(j)})
    return pairs


def pack_slots(slots):
    word = 0
    for s, slot in enumerate(slots):
        word |= to_unsigned(slot, 16) << (16 * s)
    return word


def capture_words(pairs):
    reference_words = []
    observation_words = []
    for w in range(CAPTURE_WORDS):
        group = pairs[4 * w:4 * w + 4]
        reference_words.append(pack_slots([reference_slot(p["reference"], p["slope"]) for p in group]))
        observation_words.append(pack_slots([p["observation"] for p in group]))
    return reference_words, observation_words


def capture(samples, observations, n0, A, K, j_first, taps):
    """The 1024 reference and 1024 observation words of one capture."""
    return capture_words(capture_pairs(samples, observations, n0, A, K, j_first, taps))


def memory_images(reference_words, observation_words):
    """Rows of the eight memories, reference in 0 to 3, observation in 4 to 7."""
    memories = [[0] * MEMORY_ROWS for _ in range(8)]
    for w in range(CAPTURE_WORDS):
        memories[w // MEMORY_ROWS][w % MEMORY_ROWS] = reference_words[w]
        memories[4 + w // MEMORY_ROWS][w % MEMORY_ROWS] = observation_words[w]
    return memories


def pair_phases(n_first, A, K):
    return [(n_first + A * K * k) % LANES for k in range(CAPTURE_PAIRS)]


def correlate(reference_words, observation_words, n_first, A, K):
    """Accumulators after one pass, the phase of pair k being (n_first + A*K*k) mod 16."""
    phases = pair_phases(n_first, A, K)
    accumulators = [0] * LANES
    for w in range(CAPTURE_WORDS):
        for s in range(4):
            value, slope = decode_reference_slot(reference_words[w] >> (16 * s))
            observation = wrap(observation_words[w] >> (16 * s), OBSERVATION_BITS)
            error = observation - 8 * value
            accumulators[phases[4 * w + s]] += sign(error) * slope
    return accumulators


def lms_update(delays, accumulators, step, threshold):
    updated = []
    for delay, accumulator in zip(delays, accumulators):
        if accumulator > threshold:
            delay += step
        elif accumulator < -threshold:
            delay -= step
        updated.append(max(-512, min(511, delay)))
    return updated


# Whole loop

class CachedSequence:
    def __init__(self, function):
        self.function = function
        self.values = {}

    def __call__(self, n):
        if n not in self.values:
            self.values[n] = self.function(n)
        return self.values[n]


def sine_samples(amplitude, frequency, phase=0.0):
    """Input sample n of a sine, frequency in cycles per sample."""
    def sample(n):
        if n < 0:
            return 0
        return saturate(round(amplitude * math.sin(2 * math.pi * frequency * n + phase)), SAMPLE_BITS)
    return CachedSequence(sample)


def simulate_loop(samples, skews, delays, iterations, A=5, K=5, step=1, threshold=0,
                  coefficient_sets=None, taps=None, n0=0, j_first=1024):
    """Capture, pass and update repeated, the delays held during each capture.

    Returns one dictionary per iteration with the delays used, the
    accumulators and the updated delays.
    """
    taps = taps or taps_from_package()
    if coefficient_sets is None:
        coefficient_sets = [nominal_coefficients(taps)] * LANES
    history = []
    delays = list(delays)
    for _ in range(iterations):
        in_use = list(delays)
        outputs = CachedSequence(lambda n, in_use=in_use:
                                 output_sample(samples, n, coefficient_sets, in_use, taps) if n >= 0 else 0)
        observations = observation_stream(outputs, skews, n0, A)
        reference_words, observation_words = capture(samples, observations, n0, A, K, j_first, taps)
        n_first = (n0 + A * j_first) % COUNT_MODULUS
        accumulators = correlate(reference_words, observation_words, n_first, A, K)
        delays = lms_update(in_use, accumulators, step, threshold)
        history.append({"j_first": j_first, "delays": in_use, "accumulators": accumulators,
                        "updated": list(delays)})
        j_first += K * CAPTURE_PAIRS + 96
    return history
