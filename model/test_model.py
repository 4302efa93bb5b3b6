"""Tests of the reference model against hand-computed and textbook results."""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dba_model import (  # noqa: E402
    COLUMNS,
    LAYER_3X3,
    LAYER_FLIPPED,
    LAYER_KERNEL,
    RESIDUAL_X,
    RESIDUAL_Y,
    ROWS,
    STATUS_DISCARDING,
    STATUS_LOAD_ERROR,
    STATUS_RECORD_ERROR,
    DbaModel,
    Layer,
    decode_layer_record,
    encode_kernel_record,
    encode_layer_record,
    encode_load,
    requantize,
    sign_extend,
)

ACC_MAX = (1 << 23) - 1
ACC_MIN = -(1 << 23)


def textbook_sum(image, kernel, direction):
    """Plain loops over a 5 x 5 kernel indexed [ky + 2][kx + 2], zero outside the tile.

    direction -1 gives the convolution (k * x)(p) = sum of k(d) x(p - d), and +1 the correlation.
    """
    result = np.zeros(image.shape, dtype=np.int64)
    for row in range(ROWS):
        for column in range(COLUMNS):
            total = 0
            for ky in range(-2, 3):
                for kx in range(-2, 3):
                    source_row = row + direction * ky
                    source_column = column + direction * kx
                    if 0 <= source_row < ROWS and 0 <= source_column < COLUMNS:
                        total += int(kernel[ky + 2][kx + 2]) * int(image[source_row, source_column])
            result[row, column] = total
    return result


def textbook_convolution(image, kernel):
    return textbook_sum(image, kernel, -1)


def textbook_correlation(image, kernel):
    return textbook_sum(image, kernel, 1)


def scalar_layer(inputs, weights):
    """The layer sum written out tap by tap in plain integers, as the specification orders it."""
    cout, cin, taps = weights.shape
    radius = 1 if taps == 9 else 2
    size = 2 * radius + 1
    result = np.zeros((cout, ROWS, COLUMNS), dtype=np.int64)
    for co in range(cout):
        for row in range(ROWS):
            for column in range(COLUMNS):
                acc = 0
                for ci in range(cin):
                    for t in range(taps):
                        source_row = row + t // size - radius
                        source_column = column + t % size - radius
                        sample = 0
                        if 0 <= source_row < ROWS and 0 <= source_column < COLUMNS:
                            sample = int(inputs[ci, source_row, source_column])
                        acc = min(ACC_MAX, max(ACC_MIN, acc + sample * int(weights[co, ci, t])))
                result[co, row, column] = acc
    return result


def scalar_requantize(acc, scale, shift, residual=0, relu=False):
    t = acc * scale
    if shift:
        t = (t + (1 << (shift - 1))) >> shift
    t += residual
    if relu:
        t = max(t, 0)
    return min(2047, max(-2048, t))


def kernel_grid(taps):
    return [taps[5 * row:5 * row + 5] for row in range(5)]


def model_with(y, x=None, kernel=None):
    model = DbaModel()
    model.restart()
    model.load_tile(y, x)
    if kernel is not None:
        model.set_kernel(kernel)
    return model


def data_step_layers(r_shift=7, z_shift=8, z_scale=1):
    r_layer = Layer(kind=LAYER_KERNEL, residual=RESIDUAL_Y, shift=r_shift, scales=[-(1 << (r_shift - 7))] * 16)
    z_layer = Layer(kind=LAYER_FLIPPED, src=1, residual=RESIDUAL_X, shift=z_shift, scales=[z_scale] * 16,
                    save=True, last=True)
    return r_layer, z_layer


ASYMMETRIC_KERNEL = [3, -7, 11, 0, 2,
                     5, 9, -4, 13, 1,
                     -2, 6, 40, 17, -9,
                     8, 0, 12, -5, 4,
                     1, 7, -3, 2, 10]


class KernelLayerTest(unittest.TestCase):
    """DR-4: the kernel layer is the textbook convolution, the flipped layer its adjoint."""

    def setUp(self):
        self.rng = np.random.default_rng(40)
        self.image = self.rng.integers(-2048, 2048, (ROWS, COLUMNS))

    def test_kernel_layer_is_convolution(self):
        model = model_with(self.image, kernel=ASYMMETRIC_KERNEL)
        layer = Layer(kind=LAYER_KERNEL, shift=7, scales=[1] * 16)
        acc = model.accumulate(layer)[0]
        expected = textbook_convolution(self.image, kernel_grid(ASYMMETRIC_KERNEL))
        np.testing.assert_array_equal(acc, expected)
        output = model.run_layer(layer)[0]
        for row in range(ROWS):
            for column in range(COLUMNS):
                self.assertEqual(output[row, column], scalar_requantize(int(expected[row, column]), 1, 7))

    def test_flipped_layer_is_correlation(self):
        model = model_with(self.image, kernel=ASYMMETRIC_KERNEL)
        acc = model.accumulate(Layer(kind=LAYER_FLIPPED))[0]
        np.testing.assert_array_equal(acc, textbook_correlation(self.image, kernel_grid(ASYMMETRIC_KERNEL)))

    def test_flipped_layer_is_adjoint(self):
        other = self.rng.integers(-2048, 2048, (ROWS, COLUMNS))
        forward = model_with(self.image, kernel=ASYMMETRIC_KERNEL).accumulate(Layer(kind=LAYER_KERNEL))[0]
        backward = model_with(other, kernel=ASYMMETRIC_KERNEL).accumulate(Layer(kind=LAYER_FLIPPED))[0]
        self.assertEqual(int(np.sum(forward * other)), int(np.sum(self.image * backward)))

    def test_3x3_layer_against_scalar_sum(self):
        inputs = self.rng.choice([-2048, -1500, 0, 1700, 2047], (6, ROWS, COLUMNS))
        weights = self.rng.integers(-128, 128, (5, 6, 9))
        model = model_with(inputs[0])
        for channel in range(6):
            model.write_channel("P", channel, inputs[channel])
        acc = model.accumulate(Layer(kind=LAYER_3X3, cin=6, cout=5, weights=weights))
        np.testing.assert_array_equal(acc, scalar_layer(inputs, weights))


class DataStepTest(unittest.TestCase):

    def test_flat_field(self):
        """DR-3: taps summing to 126 over x = y = 1000 leave r near zero, never -2048."""
        taps = [5] * 25
        taps[12] = 6
        flat = np.full((ROWS, COLUMNS), 1000)
        model = model_with(flat, kernel=taps)
        r_layer, z_layer = data_step_layers()
        r = model.run_layer(r_layer)[0]
        inside = r[2:-2, 2:-2]
        self.assertTrue(np.all(inside == 16))
        self.assertTrue(np.all(np.abs(inside) <= 16))
        self.assertFalse(np.any(r == -2048))
        z = model.run_layer(z_layer)[0]
        self.assertTrue(np.all(np.abs(z[4:-4, 4:-4] - 1000) <= 16))

    def test_flat_field_exact_box(self):
        taps = [5] * 25
        taps[12] = 8
        model = model_with(np.full((ROWS, COLUMNS), 1000), kernel=taps)
        r = model.run_layer(data_step_layers()[0])[0]
        self.assertTrue(np.all(r[2:-2, 2:-2] == 0))

    def test_plain_integer_scale_saturates(self):
        """Scale -1 at s = 0 ignores the Q0.7 fraction, which is the fault the data step avoids."""
        taps = [5] * 25
        taps[12] = 6
        model = model_with(np.full((ROWS, COLUMNS), 1000), kernel=taps)
        layer = Layer(kind=LAYER_KERNEL, residual=RESIDUAL_Y, shift=0, scales=[-1] * 16)
        self.assertTrue(np.all(model.run_layer(layer)[0][2:-2, 2:-2] == -2048))

    def check_motion(self, taps):
        rng = np.random.default_rng(7)
        scene = rng.integers(-1500, 1500, (ROWS + 4, COLUMNS + 4))
        x = scene[2:-2, 2:-2]
        y = np.zeros((ROWS, COLUMNS), dtype=np.int64)
        for row in range(ROWS):
            for column in range(COLUMNS):
                total = 0
                for ky in range(-2, 3):
                    for kx in range(-2, 3):
                        total += taps[5 * (ky + 2) + kx + 2] * int(scene[row + 2 - ky, column + 2 - kx])
                y[row, column] = -scalar_requantize(total, -1, 7)
        model = model_with(y, x, kernel=taps)
        r_layer, z_layer = data_step_layers()
        r = model.run_layer(r_layer)[0]
        self.assertTrue(np.all(r[2:-2, 2:-2] == 0))
        z = model.run_layer(z_layer)[0]
        np.testing.assert_array_equal(z[4:-4, 4:-4], x[4:-4, 4:-4])

        mirrored = model_with(y, x, kernel=taps)
        wrong = mirrored.run_layer(Layer(kind=LAYER_FLIPPED, residual=RESIDUAL_Y, shift=7, scales=[-1] * 16))[0]
        self.assertGreater(np.count_nonzero(wrong[2:-2, 2:-2]), 100)

    def test_one_pixel_motion(self):
        """DR-4: k(0,0) = k(0,1) = 64 makes r zero at the true image."""
        taps = [0] * 25
        taps[12] = 64
        taps[13] = 64
        self.check_motion(taps)

    def test_diagonal_motion(self):
        taps = [0] * 25
        taps[12] = 64
        taps[13] = 32
        taps[18] = 32
        self.check_motion(taps)


class RequantizerTest(unittest.TestCase):

    def check(self, acc, scale, shift, expected, residual=None, relu=False):
        result = requantize(np.array([acc], dtype=np.int64), scale, shift, residual, relu)[0]
        self.assertEqual(int(result), expected)
        self.assertEqual(scalar_requantize(acc, scale, shift, residual or 0, relu), expected)

    def test_shift_zero_has_no_rounding_term(self):
        self.check(3, 3, 0, 9)
        self.check(-7, 1, 0, -7)
        self.check(1, 1, 0, 1)

    def test_shift_31(self):
        self.check(ACC_MAX, 2047, 31, (ACC_MAX * 2047 + (1 << 30)) >> 31)
        self.check(ACC_MAX, 2047, 31, 8)
        self.check(ACC_MIN, 2047, 31, -8)
        self.check(1000, 7, 31, 0)

    def test_half_way_rounds_up(self):
        self.check(3, 1, 1, 2)
        self.check(-3, 1, 1, -1)
        self.check(-5, 1, 1, -2)
        self.check(-384, 1, 8, -1)
        self.check(-640, 1, 8, -2)
        self.check(-641, 1, 8, -3)
        self.check(-1000, -1, 4, 63)

    def test_residual_and_relu(self):
        self.check(-256, 1, 1, -28, residual=100)
        self.check(-256, 1, 1, 0, residual=100, relu=True)
        self.check(-100, 1, 0, 100, residual=200, relu=True)
        self.check(-5000, 1, 0, 0, relu=True)

    def test_output_saturation(self):
        self.check(5000, 1, 0, 2047)
        self.check(-5000, 1, 0, -2048)
        self.check(2000, 1, 0, 2047, residual=100)
        self.check(-2000, 1, 0, -2048, residual=-100)
        self.check(ACC_MIN, -2048, 0, 2047)

    def test_accumulator_saturates_at_every_tap(self):
        """Channels 0-7 drive the sum past the top, channels 8-9 pull it back."""
        inputs = np.full((10, ROWS, COLUMNS), 2047)
        weights = np.zeros((1, 10, 9), dtype=np.int64)
        weights[0, :8, :] = 127
        weights[0, 8:, :] = -128
        model = model_with(inputs[0])
        for channel in range(10):
            model.write_channel("P", channel, inputs[channel])
        acc = model.accumulate(Layer(kind=LAYER_3X3, cin=10, cout=1, weights=weights))[0]
        pulled_back = ACC_MAX - 18 * 2047 * 128
        wide_sum = 72 * 2047 * 127 - 18 * 2047 * 128
        self.assertEqual(int(acc[5, 5]), pulled_back)
        self.assertNotEqual(int(acc[5, 5]), min(ACC_MAX, wide_sum))
        self.assertEqual(int(acc[0, 0]), min(ACC_MAX, 32 * 2047 * 127) - 8 * 2047 * 128)

    def test_accumulator_negative_saturation(self):
        inputs = np.full((16, ROWS, COLUMNS), -2048)
        weights = np.full((1, 16, 9), 127, dtype=np.int64)
        weights[0, 15, :] = -128
        model = model_with(inputs[0])
        for channel in range(16):
            model.write_channel("P", channel, inputs[channel])
        acc = model.accumulate(Layer(kind=LAYER_3X3, cin=16, cout=1, weights=weights))[0]
        self.assertEqual(int(acc[8, 8]), ACC_MIN + 9 * 2048 * 128)


class PaddingTest(unittest.TestCase):

    def setUp(self):
        self.image = np.arange(ROWS * COLUMNS).reshape(ROWS, COLUMNS) % 2000 - 1000

    def test_3x3_every_offset(self):
        for t in range(9):
            dy, dx = t // 3 - 1, t % 3 - 1
            weights = np.zeros((1, 1, 9), dtype=np.int64)
            weights[0, 0, t] = 1
            model = model_with(self.image)
            output = model.run_layer(Layer(kind=LAYER_3X3, weights=weights, scales=[1] * 16))[0]
            for row in range(ROWS):
                for column in range(COLUMNS):
                    inside = 0 <= row + dy < ROWS and 0 <= column + dx < COLUMNS
                    expected = self.image[row + dy, column + dx] if inside else 0
                    self.assertEqual(output[row, column], expected, (t, row, column))

    def test_5x5_every_offset(self):
        for i in range(25):
            ky, kx = i // 5 - 2, i % 5 - 2
            taps = [0] * 25
            taps[i] = 1
            model = model_with(self.image, kernel=taps)
            output = model.run_layer(Layer(kind=LAYER_KERNEL, scales=[1] * 16))[0]
            for row in range(ROWS):
                for column in range(COLUMNS):
                    inside = 0 <= row - ky < ROWS and 0 <= column - kx < COLUMNS
                    expected = self.image[row - ky, column - kx] if inside else 0
                    self.assertEqual(output[row, column], expected, (i, row, column))


class BoundaryTest(unittest.TestCase):
    """DR-2: impulses beside each pair boundary come out at the right columns."""

    def test_impulses_through_5x5(self):
        taps = [i - 12 if i < 12 else i - 11 for i in range(25)]
        for kind in (LAYER_KERNEL, LAYER_FLIPPED):
            for column in [6, 7, 8, 9, 14, 15, 16, 17, 22, 23, 24, 25]:
                image = np.zeros((ROWS, COLUMNS), dtype=np.int64)
                image[7, column] = 1
                model = model_with(image, kernel=taps)
                output = model.run_layer(Layer(kind=kind, scales=[1] * 16))[0]
                expected = np.zeros((ROWS, COLUMNS), dtype=np.int64)
                for ky in range(-2, 3):
                    for kx in range(-2, 3):
                        tap = taps[5 * (ky + 2) + kx + 2]
                        if kind == LAYER_KERNEL:
                            expected[7 + ky, column + kx] = tap
                        else:
                            expected[7 - ky, column - kx] = tap
                np.testing.assert_array_equal(output, expected, "kind %d column %d" % (kind, column))


class StreamTest(unittest.TestCase):

    def setUp(self):
        self.rng = np.random.default_rng(5)
        self.y = self.rng.integers(-2048, 2048, (ROWS, COLUMNS))
        self.x = self.rng.integers(-2048, 2048, (ROWS, COLUMNS))
        self.kernel = encode_kernel_record(ASYMMETRIC_KERNEL)
        self.program = encode_layer_record(data_step_layers()[0]) + encode_layer_record(data_step_layers()[1])

    def lanes(self, word, count):
        return [sign_extend(word >> (16 * i), 16) for i in range(count)]

    def check_load_layout(self, model, x):
        for row in range(ROWS):
            for k in range(8):
                self.assertEqual(self.lanes(model.observation_word(8 * row + k), 4), list(self.y[row, 4 * k:4 * k + 4]))
                self.assertEqual(self.lanes(model.observation_word(128 + 8 * row + k), 4), list(x[row, 4 * k:4 * k + 4]))
            for bank in range(4):
                self.assertEqual(self.lanes(model.feature_word("P", bank, row), 8), list(x[row, 8 * bank:8 * bank + 8]))

    def test_load_layout_x0_is_y(self):
        model = DbaModel()
        model.run(encode_load(self.y), [])
        self.check_load_layout(model, self.y)

    def test_load_layout_separate_x(self):
        model = DbaModel()
        model.run(encode_load(self.y, self.x), [], separate_x=True)
        self.check_load_layout(model, self.x)

    def test_separate_x_equal_to_y_matches(self):
        results_shared = DbaModel().run(encode_load(self.y), self.kernel + self.program)
        separate = DbaModel()
        results_separate = separate.run(encode_load(self.y, self.y), self.kernel + self.program, separate_x=True)
        self.assertEqual(results_shared, results_separate)
        different = DbaModel().run(encode_load(self.y, self.x), self.kernel + self.program, separate_x=True)
        self.assertNotEqual(results_shared, different)

    def test_upper_lane_bits_ignored(self):
        upper = self.rng.integers(0, 16, (ROWS, COLUMNS))
        clean = DbaModel().run(encode_load(self.y), self.kernel + self.program)
        untidy = DbaModel().run(encode_load(self.y, y_upper=upper), self.kernel + self.program)
        self.assertEqual(clean, untidy)

    def test_result_stream(self):
        model = DbaModel()
        results = model.run(encode_load(self.y), self.kernel + self.program)
        self.assertEqual(len(results), 64)
        self.assertEqual([last for last, _ in results], [0] * 63 + [1])
        z = model.read_channel("P", 0)
        for n, (_, word) in enumerate(results):
            self.assertEqual(self.lanes(word, 8), list(z[n // 4, 8 * (n % 4):8 * (n % 4) + 8]))
        np.testing.assert_array_equal(model.read_observation(1), z)

    def test_two_tiles_independent(self):
        """DR-5: the second tile's result does not depend on the first."""
        first = self.rng.integers(-2048, 2048, (ROWS, COLUMNS))
        both = DbaModel().run(encode_load(first) + encode_load(self.y), self.kernel + self.program + self.program)
        alone = DbaModel().run(encode_load(self.y), self.kernel + self.program)
        self.assertEqual(both[64:], alone)

    def test_layer_record_length(self):
        layer = Layer(kind=LAYER_3X3, cin=16, cout=16, weights=self.rng.integers(-128, 128, (16, 16, 9)),
                      scales=list(self.rng.integers(-2048, 2048, 16)))
        beats = encode_layer_record(layer)
        self.assertEqual(len(beats), 293)
        self.assertEqual(layer.record_beats, 293)
        self.assertEqual(len(encode_layer_record(Layer(kind=LAYER_3X3, weights=np.ones((1, 1, 9))))), 10)
        self.assertEqual(len(encode_layer_record(Layer(kind=LAYER_3X3, cin=3, cout=5, weights=np.ones((5, 3, 9))))),
                         5 + 27)
        self.assertEqual(len(encode_layer_record(Layer(kind=LAYER_KERNEL))), 5)
        decoded = decode_layer_record([word for _, word in beats])
        np.testing.assert_array_equal(decoded.weights, layer.weights)
        self.assertEqual(decoded.scales, layer.scales)

    def test_weight_entry_layout(self):
        weights = np.zeros((5, 2, 9), dtype=np.int64)
        weights[4, 1, 8] = -3
        weights[1, 0, 2] = 7
        beats = encode_layer_record(Layer(kind=LAYER_3X3, cin=2, cout=5, weights=weights))
        self.assertEqual(len(beats), 5 + 18)
        self.assertEqual(beats[5 + 1][1], 7 << 8)
        entry = (1 * 2 + 1) * 9 + 8
        self.assertEqual(beats[5 + entry // 2][1], 0xFD << 32)


class FramingTest(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(9)
        self.load = encode_load(rng.integers(-2048, 2048, (ROWS, COLUMNS)))
        self.kernel = encode_kernel_record(ASYMMETRIC_KERNEL)
        self.program = encode_layer_record(data_step_layers()[0]) + encode_layer_record(data_step_layers()[1])

    def run_streams(self, load, weights, separate_x=False):
        model = DbaModel()
        results = model.run(load, weights, separate_x)
        return results, model.status & ~1

    def test_clean(self):
        results, status = self.run_streams(self.load, self.kernel + self.program)
        self.assertEqual((len(results), status), (64, 0))

    def test_load_last_early_and_missing(self):
        early = list(self.load)
        early[20] = (1, early[20][1])
        self.assertEqual(self.run_streams(early, self.kernel + self.program), ([], STATUS_LOAD_ERROR | STATUS_DISCARDING))
        missing = list(self.load)
        missing[63] = (0, missing[63][1])
        self.assertEqual(self.run_streams(missing, self.kernel + self.program)[1], STATUS_LOAD_ERROR | STATUS_DISCARDING)
        self.assertEqual(self.run_streams(self.load, self.kernel + self.program, separate_x=True)[1],
                         STATUS_LOAD_ERROR | STATUS_DISCARDING)

    def test_bad_headers(self):
        for kind in (0, 3, 15):
            weights = self.kernel + [(1, kind)] + self.program
            self.assertEqual(self.run_streams(self.load, weights), ([], STATUS_RECORD_ERROR | STATUS_DISCARDING))
        for field in (3 << 4, 3 << 15, 1 << 6, 1 << 10):
            beats = encode_layer_record(data_step_layers()[1])
            beats[0] = (0, beats[0][1] | field)
            weights = self.kernel + encode_layer_record(data_step_layers()[0]) + beats
            self.assertEqual(self.run_streams(self.load, weights)[1], STATUS_RECORD_ERROR | STATUS_DISCARDING)

    def test_kernel_record_inside_program(self):
        first = encode_layer_record(data_step_layers()[0])
        weights = self.kernel + first + self.kernel + encode_layer_record(data_step_layers()[1])
        self.assertEqual(self.run_streams(self.load, weights), ([], STATUS_RECORD_ERROR | STATUS_DISCARDING))

    def test_save_with_residual_x_over_groups(self):
        layer = Layer(kind=LAYER_3X3, cin=1, cout=5, src=0, residual=RESIDUAL_X, shift=7, save=True, last=True,
                      scales=[1] * 16, weights=np.zeros((5, 1, 9), dtype=np.int64))
        self.assertEqual(self.run_streams(self.load, encode_layer_record(layer))[1], STATUS_RECORD_ERROR | STATUS_DISCARDING)
        layer.cout = 4
        layer.weights = np.zeros((4, 1, 9), dtype=np.int64)
        results, status = self.run_streams(self.load, encode_layer_record(layer))
        self.assertEqual((len(results), status), (64, 0))

    def test_weight_last_mismatch(self):
        short = self.kernel + self.program
        short[7] = (1, short[7][1])
        self.assertEqual(self.run_streams(self.load, short)[1], STATUS_RECORD_ERROR | STATUS_DISCARDING)
        long = self.kernel + self.program
        long[4] = (0, long[4][1])
        self.assertEqual(self.run_streams(self.load, long)[1], STATUS_RECORD_ERROR | STATUS_DISCARDING)

    def test_no_results_after_error_until_restart(self):
        bad = list(self.load)
        bad[10] = (1, bad[10][1])
        model = DbaModel()
        results = model.run(bad[:11] + self.load, self.kernel + self.program + self.program)
        self.assertEqual(results, [])
        self.assertTrue(model.discarding)
        self.assertEqual(model.run(self.load, self.program), [])
        model.restart()
        self.assertEqual(len(model.run(self.load, self.kernel + self.program)), 64)
        self.assertTrue(model.status & STATUS_LOAD_ERROR)
        model.clear_status()
        self.assertEqual(model.status, 0)


if __name__ == "__main__":
    unittest.main()
