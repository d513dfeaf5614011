#!/usr/bin/env python3
import random
import sys
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

import dbp_model  # noqa: E402
from dbp_model import DbpModel, Profile, ZERO_PROFILE, pack_vector, unpack_vector, zero_vector  # noqa: E402

POSITIONS = 16


def profile(filter_taps=None, smooth_taps=(0, 0, 0), weight=0):
    taps = [(0, 0)] * 4
    for k, tap in (filter_taps or {}).items():
        taps[k] = tap
    return Profile(tuple(taps), smooth_taps, weight)


def impulse(positions, pol, position, sample):
    vector = zero_vector(positions)
    vector[pol][position] = sample
    return vector


def direct(vectors, profiles, positions, history_profile):
    """Whole-stream evaluation of the arithmetic, written apart from the model."""
    length = len(vectors) * positions
    pad = 8

    def profile_at(n):
        vector_index = n // positions
        if vector_index < 0:
            return history_profile
        if vector_index >= len(vectors):
            return profiles[-1]
        return profiles[vector_index]

    def x(pol, n):
        vector_index, position = divmod(n, positions)
        if 0 <= vector_index < len(vectors):
            return vectors[vector_index][pol][position]
        return (0, 0)

    def rq(value, shift):
        return (value + 2 ** (shift - 1)) // 2 ** shift

    def sat(value):
        return min(127, max(-128, value))

    filtered = {}
    for n in range(-pad, length + pad):
        taps = profile_at(n).filter_taps
        pair = []
        for pol in range(2):
            real = 0
            imaginary = 0
            for k in range(-3, 4):
                tap_real, tap_imaginary = taps[abs(k)]
                sample_real, sample_imaginary = x(pol, n + k)
                real += tap_real * sample_real - tap_imaginary * sample_imaginary
                imaginary += tap_real * sample_imaginary + tap_imaginary * sample_real
            pair.append((sat(rq(real, 5)), sat(rq(imaginary, 5))))
        filtered[n] = pair
    powers = {n: sum(a * a + b * b for a, b in pair) for n, pair in filtered.items()}

    results = []
    for vector_index in range(len(vectors)):
        result = [[None] * positions for _ in range(2)]
        for position in range(positions):
            n = vector_index * positions + position
            chosen = profiles[vector_index]
            smoothed = sum(chosen.smooth_taps[abs(m)] * powers[n + m] for m in range(-2, 3))
            phase = smoothed * chosen.weight
            for pol in range(2):
                real, imaginary = filtered[n][pol]
                result[pol][position] = (sat(rq(real * 2 ** 28 - phase * imaginary, 28)),
                                         sat(rq(imaginary * 2 ** 28 + phase * real, 28)))
        results.append(result)
    return results


class Requantization(unittest.TestCase):
    def test_ties_go_up(self):
        self.assertEqual(dbp_model.requantize(16, 5), 1)
        self.assertEqual(dbp_model.requantize(-16, 5), 0)
        self.assertEqual(dbp_model.requantize(-17, 5), -1)
        self.assertEqual(dbp_model.requantize(15, 5), 0)
        self.assertEqual(dbp_model.requantize(48, 5), 2)
        self.assertEqual(dbp_model.requantize(-48, 5), -1)
        self.assertEqual(dbp_model.requantize(3 << 27, 28), 2)
        self.assertEqual(dbp_model.requantize(-(3 << 27), 28), -1)

    def test_saturation(self):
        self.assertEqual(dbp_model.saturate(128), 127)
        self.assertEqual(dbp_model.saturate(-129), -128)
        self.assertEqual(dbp_model.saturate(-128), -128)
        self.assertEqual(dbp_model.requantize_sample((127 * 32 + 16, -128 * 32 - 17)), (127, -128))
        self.assertEqual(dbp_model.requantize_sample((127 * 32 + 15, -128 * 32 - 16)), (127, -128))

    def test_full_scale_vector_saturates(self):
        full_scale = [[(127, -128)] * POSITIONS for _ in range(2)]
        results = DbpModel().run([full_scale] * 3, profile({0: (31, 0), 1: (31, 0)}))
        self.assertEqual(results[1][0][8], (127, -128))


class Formats(unittest.TestCase):
    def test_vector_fields(self):
        vector = impulse(POSITIONS, 1, 3, (0, -1))
        self.assertEqual(pack_vector(vector), 0xFF << (32 * 3 + 16 + 8))
        vector = impulse(POSITIONS, 0, 15, (-128, 0))
        self.assertEqual(pack_vector(vector), 0x80 << (32 * 15))
        rng = random.Random(1)
        vector = [[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(POSITIONS)] for _ in range(2)]
        self.assertEqual(unpack_vector(pack_vector(vector), POSITIONS), vector)

    def test_profile_fields(self):
        self.assertEqual(profile({0: (-1, 0)}).pack(), 0x3F)
        self.assertEqual(profile({3: (0, 1)}).pack(), 1 << 42)
        self.assertEqual(profile(smooth_taps=(0, 0, 63)).pack(), 0x3F << 60)
        self.assertEqual(profile(weight=-512).pack(), 0x200 << 66)
        chosen = Profile(((28, 2), (-3, 5), (2, -3), (-32, 31)), (24, 16, 8), 150)
        self.assertEqual(Profile.unpack(chosen.pack()), chosen)

    def test_range_checks(self):
        with self.assertRaises(ValueError):
            profile({0: (32, 0)})
        with self.assertRaises(ValueError):
            profile(smooth_taps=(64, 0, 0))
        with self.assertRaises(ValueError):
            profile(weight=512)
        with self.assertRaises(ValueError):
            DbpModel().push(impulse(POSITIONS, 0, 0, (128, 0)), ZERO_PROFILE)


class HandWorked(unittest.TestCase):
    def test_neighbour_tap(self):
        # h1 = 16 turns 64 into 32 one position either side, and the
        # rotation of a real sample only moves its imaginary part
        chosen = profile({1: (16, 0)}, (63, 0, 0), 511)
        results = DbpModel().run([impulse(POSITIONS, 0, 5, (64, 0))], chosen)
        self.assertEqual(results[0][0][4], (32, 4))
        self.assertEqual(results[0][0][6], (32, 4))
        self.assertEqual(results[0][0][5], (0, 0))
        self.assertEqual(results[0][1][4], (0, 0))

    def test_forwarded_sample_across_seam(self):
        # x[0][15].I = 100 with h3 = 16 gives 50 at position 12 of vector 0
        # and at position 2 of vector 1, never at position 2 of vector 0
        vectors = [impulse(POSITIONS, 0, 15, (100, 0)), zero_vector(POSITIONS), zero_vector(POSITIONS)]
        results = DbpModel().run(vectors, profile({3: (16, 0)}))
        self.assertEqual(results[0][0][12], (50, 0))
        self.assertEqual(results[1][0][2], (50, 0))
        self.assertEqual(results[0][0][2], (0, 0))
        self.assertEqual(results[2][0][2], (0, 0))

    def test_lower_row_neighbours(self):
        # x11 = 64 with h1 = 16 reaches positions 10 and 12, not 8
        results = DbpModel().run([impulse(POSITIONS, 0, 11, (64, 0))], profile({1: (16, 0)}))
        self.assertEqual(results[0][0][10], (32, 0))
        self.assertEqual(results[0][0][12], (32, 0))
        self.assertEqual(results[0][0][8], (0, 0))

    def test_impulse_through_every_stage(self):
        # x[15].I = -128 under the impulse profile, worked by hand
        chosen = Profile(((29, -7), (-13, 11), (9, -5), (-3, 6)), (31, 22, 13), 511)
        vectors = [impulse(POSITIONS, 0, 15, (-128, 0)), zero_vector(POSITIONS)]
        results = DbpModel().run(vectors, chosen)
        self.assertEqual(results[0][0][15], (-128, -124))
        self.assertEqual(results[1][0][0], (99, 12))
        self.assertEqual(results[1][0][2], (17, -21))
        self.assertEqual(results[1][1][0], (0, 0))

    def test_profile_change_lands_on_one_vector(self):
        # x = 100 everywhere, g1 = 63 and w = 511: profile A gives (50, 30)
        # and B (25, 4); only position 15 of the last A vector and position 0
        # of the first B vector see a power of the other profile
        first = profile({0: (16, 0)}, (0, 63, 0), 511)
        second = profile({0: (8, 0)}, (0, 63, 0), 511)
        steady = [[(100, 0)] * POSITIONS, [(0, 0)] * POSITIONS]
        results = DbpModel().run([steady] * 7, [first] * 3 + [second] * 4)
        for vector_index in range(1, 6):
            for position in range(POSITIONS):
                if (vector_index, position) == (2, 15):
                    expected = (50, 19)
                elif (vector_index, position) == (3, 0):
                    expected = (25, 9)
                else:
                    expected = (50, 30) if vector_index < 3 else (25, 4)
                self.assertEqual(results[vector_index][0][position], expected, (vector_index, position))

    def test_zero_history(self):
        # h3 = 16 on a stream of 100: the first three positions miss x[n-3]
        steady = [[(100, 0)] * POSITIONS, [(0, 0)] * POSITIONS]
        model = DbpModel()
        results = model.run([steady] * 2, profile({3: (16, 0)}))
        self.assertEqual([sample for sample, _ in results[0][0]], [50] * 3 + [100] * 13)

        rng = random.Random(2)
        noise = [[[(rng.randint(-60, 60), rng.randint(-60, 60)) for _ in range(POSITIONS)] for _ in range(2)]
                 for _ in range(5)]
        chosen = profile({0: (20, 3), 1: (-4, 2), 2: (3, 1), 3: (-1, 2)}, (20, 10, 5), 300)
        model.reset()
        model.run(noise, chosen)
        model.reset()
        self.assertEqual(model.run(noise[2:], chosen), DbpModel().run(noise[2:], chosen))

    def test_history_profile(self):
        # the zero vector before the first carries the first profile unless
        # told otherwise, and its power at position 15 sees x[0] through h1
        chosen = profile({0: (16, 0), 1: (16, 0)}, (0, 63, 0), 511)
        vectors = [impulse(POSITIONS, 0, 0, (64, 0))]
        self.assertEqual(DbpModel().run(vectors, chosen)[0][0][0], (32, 8))
        model = DbpModel()
        model.reset(history_profile=ZERO_PROFILE)
        self.assertEqual(model.run(vectors, chosen)[0][0][0], (32, 4))

    def test_one_position_per_tile(self):
        model = DbpModel(positions_per_tile=1)
        vectors = [impulse(8, 1, 7, (0, 100)), zero_vector(8), zero_vector(8)]
        results = model.run(vectors, profile({3: (16, 0)}))
        self.assertEqual(results[1][1][2], (0, 50))
        self.assertEqual(results[0][1][4], (0, 50))
        self.assertEqual(results[0][1][2], (0, 0))


class Stream(unittest.TestCase):
    def random_case(self, seed, positions_per_tile):
        rng = random.Random(seed)
        positions = 8 * positions_per_tile
        vectors = [[[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(positions)] for _ in range(2)]
                   for _ in range(12)]
        profiles = []
        for _ in range(4):
            profiles.append(Profile(tuple((rng.randint(-32, 31), rng.randint(-32, 31)) for _ in range(4)),
                                    tuple(rng.randint(0, 63) for _ in range(3)), rng.randint(-512, 511)))
        per_vector = [profiles[min(3, index // 3)] for index in range(12)]
        return vectors, per_vector

    def test_matches_direct_evaluation(self):
        for positions_per_tile in (1, 2):
            for seed in range(4):
                vectors, profiles = self.random_case(seed, positions_per_tile)
                positions = 8 * positions_per_tile
                expected = direct(vectors, profiles, positions, profiles[0])
                self.assertEqual(DbpModel(positions_per_tile).run(vectors, profiles), expected)
                model = DbpModel(positions_per_tile)
                model.reset(history_profile=ZERO_PROFILE)
                expected = direct(vectors, profiles, positions, ZERO_PROFILE)
                self.assertEqual(model.run(vectors, profiles), expected)

    def test_push_by_push(self):
        vectors, profiles = self.random_case(7, 2)
        model = DbpModel()
        pushed = [model.push(vector, chosen) for vector, chosen in zip(vectors, profiles)]
        self.assertIsNone(pushed[0])
        pushed = pushed[1:] + [model.finish()]
        self.assertEqual(pushed, DbpModel().run(vectors, profiles))


class CaseFiles(unittest.TestCase):
    def test_results_follow_from_inputs(self):
        for positions_per_tile, folder in ((2, "tests/cases"), (1, "tests/cases/one_position")):
            positions = 8 * positions_per_tile
            path = REPOSITORY / folder
            for case in ("workload", "impulse", "saturation"):
                vectors = [unpack_vector(word, positions) for word in dbp_model.read_hex(path / f"{case}_in.hex")]
                chosen = Profile.unpack(dbp_model.read_hex(path / f"{case}_profile.hex")[0])
                results = [unpack_vector(word, positions) for word in dbp_model.read_hex(path / f"{case}_out.hex")]
                self.assertEqual(len(results), len(vectors))
                self.assertEqual(DbpModel(positions_per_tile).run(vectors, chosen), results, f"{folder} {case}")


if __name__ == "__main__":
    unittest.main()
