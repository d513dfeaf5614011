#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass

TILES = 8
POSITIONS_PER_TILE = 2
POLARIZATIONS = 2
SAMPLE_BITS = 8
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
POSITION_BITS = POLARIZATIONS * 2 * SAMPLE_BITS

FILTER_TAPS = 4
FILTER_TAP_BITS = 6
SMOOTH_TAPS = 3
SMOOTH_TAP_BITS = 6
WEIGHT_BITS = 10
PROFILE_BITS = FILTER_TAPS * 2 * FILTER_TAP_BITS + SMOOTH_TAPS * SMOOTH_TAP_BITS + WEIGHT_BITS
SMOOTH_OFFSET = FILTER_TAPS * 2 * FILTER_TAP_BITS
WEIGHT_OFFSET = SMOOTH_OFFSET + SMOOTH_TAPS * SMOOTH_TAP_BITS

FILTER_SHIFT = 5
PHASE_SHIFT = 28


def requantize(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def signed_field(word, offset, bits):
    value = (word >> offset) & ((1 << bits) - 1)
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def check_range(name, value, low, high):
    if not isinstance(value, int) or value < low or value > high:
        raise ValueError(f"{name} = {value!r} is outside [{low}, {high}]")


@dataclass(frozen=True)
class Profile:
    """Filter taps h0..h3 as (re, im), smoothing taps g0..g2, and the weight."""

    filter_taps: tuple
    smooth_taps: tuple
    weight: int

    def __post_init__(self):
        object.__setattr__(self, "filter_taps", tuple(tuple(tap) for tap in self.filter_taps))
        object.__setattr__(self, "smooth_taps", tuple(self.smooth_taps))
        if len(self.filter_taps) != FILTER_TAPS or len(self.smooth_taps) != SMOOTH_TAPS:
            raise ValueError("a profile has four filter taps and three smoothing taps")
        tap_low = -(1 << (FILTER_TAP_BITS - 1))
        tap_high = (1 << (FILTER_TAP_BITS - 1)) - 1
        for k, (real, imaginary) in enumerate(self.filter_taps):
            check_range(f"h{k} real", real, tap_low, tap_high)
            check_range(f"h{k} imaginary", imaginary, tap_low, tap_high)
        for m, tap in enumerate(self.smooth_taps):
            check_range(f"g{m}", tap, 0, (1 << SMOOTH_TAP_BITS) - 1)
        check_range("weight", self.weight, -(1 << (WEIGHT_BITS - 1)), (1 << (WEIGHT_BITS - 1)) - 1)

    def pack(self):
        word = 0
        field = (1 << FILTER_TAP_BITS) - 1
        for k, (real, imaginary) in enumerate(self.filter_taps):
            word |= (real & field) << (2 * FILTER_TAP_BITS * k)
            word |= (imaginary & field) << (2 * FILTER_TAP_BITS * k + FILTER_TAP_BITS)
        for m, tap in enumerate(self.smooth_taps):
            word |= tap << (SMOOTH_OFFSET + SMOOTH_TAP_BITS * m)
        word |= (self.weight & ((1 << WEIGHT_BITS) - 1)) << WEIGHT_OFFSET
        return word

    @classmethod
    def unpack(cls, word):
        if word < 0 or word >> PROFILE_BITS:
            raise ValueError(f"profile word {word:#x} is wider than {PROFILE_BITS} bits")
        filter_taps = []
        for k in range(FILTER_TAPS):
            real = signed_field(word, 2 * FILTER_TAP_BITS * k, FILTER_TAP_BITS)
            imaginary = signed_field(word, 2 * FILTER_TAP_BITS * k + FILTER_TAP_BITS, FILTER_TAP_BITS)
            filter_taps.append((real, imaginary))
        smooth_taps = [(word >> (SMOOTH_OFFSET + SMOOTH_TAP_BITS * m)) & ((1 << SMOOTH_TAP_BITS) - 1)
                       for m in range(SMOOTH_TAPS)]
        weight = signed_field(word, WEIGHT_OFFSET, WEIGHT_BITS)
        return cls(tuple(filter_taps), tuple(smooth_taps), weight)


ZERO_PROFILE = Profile(((0, 0),) * FILTER_TAPS, (0,) * SMOOTH_TAPS, 0)


def positions_of(positions_per_tile):
    if positions_per_tile not in (1, 2):
        raise ValueError("positions per tile is 1 or 2")
    return TILES * positions_per_tile


def zero_vector(positions):
    return [[(0, 0)] * positions for _ in range(POLARIZATIONS)]


def check_vector(vector, positions):
    if len(vector) != POLARIZATIONS:
        raise ValueError("a vector holds two polarizations")
    for pol in range(POLARIZATIONS):
        if len(vector[pol]) != positions:
            raise ValueError(f"a vector holds {positions} positions per polarization")
        for p, (i, q) in enumerate(vector[pol]):
            check_range(f"sample {pol}/{p} I", i, SAMPLE_MIN, SAMPLE_MAX)
            check_range(f"sample {pol}/{p} Q", q, SAMPLE_MIN, SAMPLE_MAX)


def pack_vector(vector):
    word = 0
    for pol in range(POLARIZATIONS):
        for p, (i, q) in enumerate(vector[pol]):
            offset = POSITION_BITS * p + 2 * SAMPLE_BITS * pol
            word |= (i & 0xFF) << offset
            word |= (q & 0xFF) << (offset + SAMPLE_BITS)
    return word


def unpack_vector(word, positions):
    if word < 0 or word >> (POSITION_BITS * positions):
        raise ValueError(f"vector word is wider than {POSITION_BITS * positions} bits")
    vector = zero_vector(positions)
    for pol in range(POLARIZATIONS):
        samples = []
        for p in range(positions):
            offset = POSITION_BITS * p + 2 * SAMPLE_BITS * pol
            samples.append((signed_field(word, offset, SAMPLE_BITS),
                            signed_field(word, offset + SAMPLE_BITS, SAMPLE_BITS)))
        vector[pol] = samples
    return vector


def complex_product(tap, sample):
    return (tap[0] * sample[0] - tap[1] * sample[1], tap[0] * sample[1] + tap[1] * sample[0])


def filter_sum(window, taps):
    """Full-precision filter output from the seven samples x[n-3] .. x[n+3]."""
    real, imaginary = complex_product(taps[0], window[3])
    for k in range(1, FILTER_TAPS):
        folded = (window[3 - k][0] + window[3 + k][0], window[3 - k][1] + window[3 + k][1])
        product = complex_product(taps[k], folded)
        real += product[0]
        imaginary += product[1]
    return real, imaginary


def requantize_sample(full):
    return (saturate(requantize(full[0], FILTER_SHIFT)), saturate(requantize(full[1], FILTER_SHIFT)))


def power(filtered):
    return sum(sample[0] * sample[0] + sample[1] * sample[1] for sample in filtered)


def smooth_sum(powers, taps):
    """Smoothed power from the five values P[n-2] .. P[n+2]."""
    total = taps[0] * powers[2]
    for m in range(1, SMOOTH_TAPS):
        total += taps[m] * (powers[2 - m] + powers[2 + m])
    return total


def rotation_sum(sample, phase):
    """x + j phi x at the scale of 2^28, before requantization."""
    real = (sample[0] << PHASE_SHIFT) - phase * sample[1]
    imaginary = (sample[1] << PHASE_SHIFT) + phase * sample[0]
    return real, imaginary


def rotate(sample, phase):
    full = rotation_sum(sample, phase)
    return (saturate(requantize(full[0], PHASE_SHIFT)), saturate(requantize(full[1], PHASE_SHIFT)))


@dataclass(frozen=True)
class Detail:
    """Every intermediate value of one stream position, both polarizations."""

    filter_sums: tuple
    filtered: tuple
    power: int
    smoothed: int
    phase: int
    rotation_sums: tuple
    result: tuple


class DbpModel:
    """Stream model of the block: push vectors in order, one profile each.

    A vector is indexed vector[polarization][position] = (i, q), polarization
    0 for X and 1 for Y.  Consecutive vectors form one stream, sample index
    n = positions * v + p.  The model has no time, since a stall changes when
    a result leaves the block and never its value.

    push() returns the result of the vector before the one pushed, because the
    last positions of a vector need samples and powers of the next one.
    finish() appends a zero vector and returns the result of the last vector,
    which is what the block delivers when zero vectors follow.
    """

    def __init__(self, positions_per_tile=POSITIONS_PER_TILE, keep_details=False):
        self.positions = positions_of(positions_per_tile)
        self.keep_details = keep_details
        self.reset()

    def reset(self, history_profile=None):
        """Zero history, as after a core reset and its flush.

        history_profile is the profile of the zero vectors before the first
        vector.  Their powers next to the seam see the first vector's samples
        through the filter, so their taps matter.  By default they carry the
        first vector's profile, as when the profile is selected before traffic.
        """
        self.history_profile = history_profile
        self.samples = {}
        self.profiles = {}
        self.filtered = {}
        self.powers = {}
        self.details = {}
        self.count = 0

    def profile_of(self, vector_index):
        if vector_index >= 0:
            return self.profiles[vector_index]
        if self.history_profile is None:
            return self.profiles[0]
        return self.history_profile

    def sample(self, pol, n):
        vector_index, position = divmod(n, self.positions)
        if vector_index < 0:
            return (0, 0)
        return self.samples[vector_index][pol][position]

    def filter_full(self, n):
        taps = self.profile_of(n // self.positions).filter_taps
        return tuple(filter_sum([self.sample(pol, n + offset) for offset in range(-3, 4)], taps)
                     for pol in range(POLARIZATIONS))

    def filtered_at(self, n):
        if n not in self.filtered:
            self.filtered[n] = tuple(requantize_sample(full) for full in self.filter_full(n))
        return self.filtered[n]

    def power_at(self, n):
        if n not in self.powers:
            self.powers[n] = power(self.filtered_at(n))
        return self.powers[n]

    def result_at(self, n):
        profile = self.profile_of(n // self.positions)
        filtered = self.filtered_at(n)
        smoothed = smooth_sum([self.power_at(n + offset) for offset in range(-2, 3)], profile.smooth_taps)
        phase = smoothed * profile.weight
        result = tuple(rotate(sample, phase) for sample in filtered)
        if self.keep_details:
            self.details[n] = Detail(self.filter_full(n), filtered, self.power_at(n), smoothed, phase,
                                     tuple(rotation_sum(sample, phase) for sample in filtered), result)
        return result

    def vector_result(self, vector_index):
        base = self.positions * vector_index
        results = [self.result_at(base + p) for p in range(self.positions)]
        return [[results[p][pol] for p in range(self.positions)] for pol in range(POLARIZATIONS)]

    def push(self, vector, profile):
        check_vector(vector, self.positions)
        if not isinstance(profile, Profile):
            raise TypeError("each vector needs a Profile")
        index = self.count
        self.samples[index] = [list(vector[pol]) for pol in range(POLARIZATIONS)]
        self.profiles[index] = profile
        self.count += 1
        if index == 0:
            return None
        result = self.vector_result(index - 1)
        self.forget(index - 1)
        return result

    def forget(self, vector_index):
        # keep what the result of vector_index + 1 still needs
        oldest = self.positions * (vector_index + 1) - 5
        for table in (self.filtered, self.powers):
            for n in [n for n in table if n < oldest]:
                del table[n]
        for old in [old for old in self.samples if old < vector_index - 1]:
            del self.samples[old]
            if old > 0:
                del self.profiles[old]

    def finish(self, profile=None):
        if self.count == 0:
            return None
        if profile is None:
            profile = self.profiles[self.count - 1]
        return self.push(zero_vector(self.positions), profile)

    def run(self, vectors, profiles):
        """Results of every vector, with one zero vector after the last.

        profiles is one Profile for all vectors, or a list with one per vector.
        """
        if isinstance(profiles, Profile):
            profiles = [profiles] * len(vectors)
        if len(profiles) != len(vectors):
            raise ValueError("one profile per vector")
        results = []
        for vector, profile in zip(vectors, profiles):
            result = self.push(vector, profile)
            if result is not None:
                results.append(result)
        if vectors:
            results.append(self.finish())
        return results


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text.replace("_", ""), 16))
    return words


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Whelk-DBP reference model. 'cases' writes the bench's case files "
                    "(see 'cases --help'); 'run' prints the expected result words of a vector file.")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("cases", add_help=False, help="generate tests/cases (model/gen_cases.py)")
    run = commands.add_parser("run", help="expected results of one vector file under one profile")
    run.add_argument("vectors", help="hex file, one vector word per line")
    run.add_argument("--profile", required=True, help="76-bit profile word in hex")
    run.add_argument("--positions-per-tile", type=int, default=POSITIONS_PER_TILE, choices=(1, 2))
    arguments, rest = parser.parse_known_args(argv)

    if arguments.command == "cases":
        import gen_cases
        return gen_cases.main(rest)

    if rest:
        parser.error(f"unrecognized arguments: {' '.join(rest)}")
    positions = positions_of(arguments.positions_per_tile)
    profile = Profile.unpack(int(arguments.profile, 16))
    vectors = [unpack_vector(word, positions) for word in read_hex(arguments.vectors)]
    digits = POSITION_BITS * positions // 4
    for result in DbpModel(arguments.positions_per_tile).run(vectors, profile):
        print(f"{pack_vector(result):0{digits}x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
