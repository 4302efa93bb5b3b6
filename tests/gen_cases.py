#!/usr/bin/env python3
"""Writes the testbench's stream and expected-result files under tests/cases/."""

import math
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from dba_model import (  # noqa: E402
    COLUMNS,
    LAYER_3X3,
    LAYER_FLIPPED,
    LAYER_KERNEL,
    RESIDUAL_NONE,
    RESIDUAL_X,
    RESIDUAL_Y,
    ROWS,
    STATUS_ABORT,
    DbaModel,
    Layer,
    encode_kernel_record,
    encode_layer_record,
    encode_load,
)

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
LOAD_CYCLES = 256
RESULT_CYCLES = 64


# Images and kernels

def smooth_image(rng, low=-1500, high=1500, detail=200):
    """A few soft blobs plus noise, so that blur and denoiser outputs look like a picture."""
    rows, columns = np.mgrid[0:ROWS, 0:COLUMNS]
    image = np.zeros((ROWS, COLUMNS))
    for _ in range(4):
        centre_row = rng.uniform(0, ROWS)
        centre_column = rng.uniform(0, COLUMNS)
        width = rng.uniform(3, 10)
        image += rng.uniform(-1, 1) * np.exp(-((rows - centre_row) ** 2 + (columns - centre_column) ** 2) / width ** 2)
    image = low + (image - image.min()) / (np.ptp(image) + 1e-9) * (high - low)
    image += rng.normal(0, detail, image.shape)
    return np.clip(np.rint(image), -2048, 2047).astype(np.int64)


def box_kernel(total):
    taps = [total // 25] * 25
    taps[12] += total - sum(taps)
    return taps


def motion_kernel():
    """Diagonal motion, k(0,0) = 64 and k(0,1) = k(1,1) = 32, in stream order."""
    taps = [0] * 25
    taps[5 * 2 + 2] = 64
    taps[5 * 2 + 3] = 32
    taps[5 * 3 + 3] = 32
    return taps


def random_kernel(rng):
    taps = rng.integers(0, 11, 25)
    taps[12] += 128 - taps.sum()
    return [int(tap) for tap in taps]


def blur(scene, taps):
    """y = k * x in the data step's own rounding, so that r is exactly zero inside."""
    kernel = np.array(taps, dtype=np.int64).reshape(5, 5)
    height = scene.shape[0] - 4
    width = scene.shape[1] - 4
    acc = np.zeros((height, width), dtype=np.int64)
    for ky in range(-2, 3):
        for kx in range(-2, 3):
            acc += kernel[ky + 2, kx + 2] * scene[2 - ky:2 - ky + height, 2 - kx:2 - kx + width]
    return -((-acc + 64) >> 7)


# Programs

def data_step(r_shift=7, z_shift=8, z_scale=1, last=True, save=True):
    r_layer = Layer(kind=LAYER_KERNEL, src=0, residual=RESIDUAL_Y, shift=r_shift)
    r_layer.scales = [-(1 << (r_shift - 7))] * 16
    z_layer = Layer(kind=LAYER_FLIPPED, src=1, residual=RESIDUAL_X, shift=z_shift, save=save, last=last)
    z_layer.scales = [z_scale] * 16
    return [r_layer, z_layer]


def conv(cin, cout, src, target=500, **options):
    layer = Layer(kind=LAYER_3X3, cin=cin, cout=cout, src=src, **options)
    layer.target = target
    return layer


def choose_scales(rng, acc, target, spread=0.3):
    """Scales and shift that bring each channel's accumulator to about target RMS."""
    rms = max(float(np.sqrt(np.mean(acc.astype(float) ** 2))), 1.0)
    gain = target / rms
    shift = int(min(31, max(0, math.floor(math.log2(1024 / gain)))))
    scales = []
    for _ in range(16):
        scale = int(round(gain * (1 << shift) * rng.uniform(1 - spread, 1 + spread)))
        scales.append(max(-2048, min(2047, scale)))
    return shift, scales


class CaseBuilder:
    """Plans a case tile by tile on a model, and keeps the streams it sends."""

    def __init__(self, name, seed, separate_x=False, note=""):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.separate_x = separate_x
        self.note = note
        self.model = DbaModel()
        self.load_beats = []
        self.weight_beats = []
        self.result_beats = []
        self.tiles = []
        self.expected_status = 0

    def kernel(self, taps, unused=0):
        if min(taps) < -128 or max(taps) > 127:
            raise ValueError("kernel tap out of INT8 range")
        self.kernel_beats = encode_kernel_record(taps, unused)
        self.weight_beats += self.kernel_beats
        self.model.set_kernel(taps)

    def tile(self, y, x=None, program=(), y_upper=None, x_upper=None):
        """Loads a tile and runs its program; layers without weights or scales get random ones."""
        if self.separate_x != (x is not None):
            raise ValueError("x must be given exactly when separate_x is set")
        self.load_beats += encode_load(y, x, y_upper, x_upper)
        self.model.load_tile(y, x)
        tile = {"y": y, "x": x, "layers": [], "cycles": LOAD_CYCLES, "first_weight_beat": len(self.weight_beats)}
        for layer in program:
            if layer.kind == LAYER_3X3 and layer.weights is None:
                layer.weights = self.rng.integers(-128, 128, (layer.cout, layer.cin, 9))
            if getattr(layer, "target", None) is not None:
                acc = self.model.accumulate(layer)
                layer.shift, layer.scales = choose_scales(self.rng, acc, layer.target)
            self.weight_beats += encode_layer_record(
                layer,
                getattr(layer, "unused_header", 0),
                getattr(layer, "unused_scales", None),
            )
            tile["layers"].append(layer)
            tile["cycles"] += layer.cycles
            self.model.run_layer(layer)
        if not program[-1].last:
            raise ValueError("program without a last layer")
        self.result_beats += self.model.unload()
        tile["cycles"] += RESULT_CYCLES
        tile["output"] = self.model.tile_outputs[-1]
        tile["last_weight_beat"] = len(self.weight_beats)
        self.tiles.append(tile)
        return tile["output"]

    def check(self):
        """Replays the streams on a fresh model and each tile alone, as the bench will see them."""
        if self.model.stale_reads:
            raise AssertionError("%s reads channels not written in its tile: %s" % (self.name, self.model.stale_reads))
        replay = DbaModel()
        results = replay.run(self.load_beats, self.weight_beats, self.separate_x)
        if results != self.result_beats or (replay.status & ~STATUS_ABORT) != self.expected_status:
            raise AssertionError("%s: replay differs from the plan" % self.name)
        if self.expected_status:
            return

        load_length = len(self.load_beats) // len(self.tiles)
        for number, tile in enumerate(self.tiles):
            alone = DbaModel()
            loads = self.load_beats[number * load_length:(number + 1) * load_length]
            records = self.kernel_beats + self.weight_beats[tile["first_weight_beat"]:tile["last_weight_beat"]]
            results = alone.run(loads, records, self.separate_x)
            if results != self.result_beats[number * 64:(number + 1) * 64]:
                raise AssertionError("%s: tile %d depends on the tiles before it" % (self.name, number))

    def write(self):
        folder = os.path.join(CASES_DIRECTORY, self.name)
        os.makedirs(folder)
        header = "// generated by tests/gen_cases.py, case %s, seed %d\n" % (self.name, self.seed)
        with open(os.path.join(folder, "load.hex"), "w") as out:
            out.write(header)
            for last, data in self.load_beats:
                out.write("%01x%032x\n" % (last, data))
        with open(os.path.join(folder, "wgt.hex"), "w") as out:
            out.write(header)
            for last, data in self.weight_beats:
                out.write("%01x%016x\n" % (last, data))
        with open(os.path.join(folder, "res.hex"), "w") as out:
            out.write(header)
            for last, data in self.result_beats:
                out.write("%01x%032x\n" % (last, data))

        sixteens = [sum(1 for layer in tile["layers"] if layer.kind == LAYER_3X3 and layer.cin == 16 and layer.cout == 16)
                    for tile in self.tiles]
        sixteens += [0, 0]
        cycles = sum(tile["cycles"] for tile in self.tiles)
        info = [
            (len(self.load_beats), "load beats"),
            (len(self.weight_beats), "weight beats"),
            (len(self.result_beats), "result beats"),
            (int(self.separate_x), "CTRL"),
            (len(self.tiles), "pixel tiles"),
            (self.expected_status, "STATUS bits 3:1 at the end"),
            (sixteens[0], "16-to-16 layers in tile 0"),
            (sixteens[1], "16-to-16 layers in tile 1"),
        ]
        with open(os.path.join(folder, "info.hex"), "w") as out:
            out.write(header)
            for value, comment in info:
                out.write("%08x // %s\n" % (value, comment))
            out.write("// about %d cycles of loads, taps and results\n" % cycles)
            out.write("// %d accumulator saturations, %d output saturations\n"
                      % (self.model.accumulator_saturations, self.model.output_saturations))
            if self.note:
                out.write("// %s\n" % self.note)
        return cycles


# Cases

def case_smoke():
    case = CaseBuilder("smoke", 1, note="data step, 1-to-4, 4-to-1 with residual x")
    case.kernel(random_kernel(case.rng))
    y = smooth_image(case.rng, -1000, 1000)
    program = data_step(r_shift=9, z_shift=10, z_scale=4, last=False) + [
        conv(1, 4, 0, relu=True),
        conv(4, 1, 1, residual=RESIDUAL_X, save=True, last=True),
    ]
    program[-1].target = 150
    case.tile(y, program=program)
    return case


def denoiser(sixteens, first_src=0, relu=True, final_target=150):
    program = [conv(1, 16, first_src, relu=relu)]
    src = 1 - first_src
    for _ in range(sixteens):
        program.append(conv(16, 16, src, relu=relu))
        src = 1 - src
    program.append(conv(16, 1, src, residual=RESIDUAL_X, save=True, last=True, target=final_target))
    return program


def case_workload():
    case = CaseBuilder("workload", 2, note="tile 1 has one 16-to-16 layer more than tile 0")
    case.kernel(random_kernel(case.rng))
    for sixteens in (1, 2, 1):
        case.tile(smooth_image(case.rng, -1200, 1200), program=denoiser(sixteens))
    return case


def scatter_extremes(rng, image, fraction=0.05):
    image = image.copy()
    mask = rng.random(image.shape) < fraction
    image[mask] = rng.choice([-2048, 2047], int(mask.sum()))
    return image


def random_program(rng, cycle_budget):
    """Random layer kinds and sizes that only read channels written earlier in the tile."""
    written = [1, 0]
    src = 0
    program = []
    cycles = 0
    while True:
        kind = int(rng.choice([LAYER_3X3, LAYER_3X3, LAYER_KERNEL, LAYER_FLIPPED]))
        if kind == LAYER_3X3:
            cin = int(rng.integers((written[src] + 1) // 2, written[src] + 1))
            cout = int(rng.integers(1, min(16, 48 // cin) + 1))
            layer = conv(cin, cout, src, target=float(rng.uniform(100, 900)))
            style = rng.random()
            if style < 0.2:
                signs = rng.choice([-1, 1], (cout, cin, 1))
                layer.weights = signs * rng.integers(100, 128, (cout, cin, 9))
            elif style < 0.3:
                layer.target = float(rng.uniform(3000, 20000))
        else:
            layer = Layer(kind=kind, src=src)
            layer.target = float(rng.uniform(100, 900))
        layer.residual = int(rng.choice([RESIDUAL_NONE, RESIDUAL_Y, RESIDUAL_X]))
        layer.relu = bool(rng.random() < 0.4)
        layer.save = bool(rng.random() < 0.3) and not (layer.residual == RESIDUAL_X and layer.cout > 4)
        corner = rng.random()
        if corner < 0.1:
            layer.target = None
            layer.shift = 0
            layer.scales = [int(v) for v in rng.integers(-3, 4, 16)]
        elif corner < 0.2:
            layer.target = None
            layer.shift = 31
            layer.scales = [int(v) for v in rng.integers(-2048, 2048, 16)]
        program.append(layer)
        cycles += layer.cycles
        written[1 - src] = max(written[1 - src], layer.cout)
        src = 1 - src if rng.random() < 0.8 or written[src] == 0 else src
        if len(program) >= 2 and (cycles > cycle_budget or rng.random() < 0.25):
            break
    program[-1].last = True
    return program


def random_case(name, seed, tiles, separate_x, untidy):
    """untidy puts data in the bits that the block ignores."""
    case = CaseBuilder(name, seed, separate_x, note="random programs, %d tiles" % tiles)
    case.kernel(random_kernel(case.rng), int(case.rng.integers(0, 1 << 56)) if untidy else 0)
    for _ in range(tiles):
        y = scatter_extremes(case.rng, smooth_image(case.rng, -1800, 1800, 400))
        x = scatter_extremes(case.rng, smooth_image(case.rng)) if separate_x else None
        program = random_program(case.rng, 4000)
        upper = None
        if untidy:
            upper = case.rng.integers(0, 16, (ROWS, COLUMNS))
            for layer in program:
                layer.unused_header = int(case.rng.integers(0, 1 << 39))
                layer.unused_scales = [int(v) for v in case.rng.integers(0, 1 << 16, 16)]
        case.tile(y, x, program, y_upper=upper, x_upper=upper)
    return case


def case_random_a():
    return random_case("random_a", 3, 2, False, False)


def case_random_b():
    return random_case("random_b", 21, 2, True, True)


def case_random_c():
    return random_case("random_c", 14, 3, False, True)


def boundary_kernel():
    """25 different, nonzero taps, so that every offset shows in the output."""
    return [i - 12 if i < 12 else i - 11 for i in range(25)]


def case_dr2_boundary():
    case = CaseBuilder("dr2_boundary", 6, note="impulses beside the pair boundaries through both 5 x 5 layers")
    case.kernel(boundary_kernel())
    for number, kind in enumerate((LAYER_KERNEL, LAYER_FLIPPED)):
        y = np.zeros((ROWS, COLUMNS), dtype=np.int64)
        for position, column in enumerate([6, 7, 8, 9, 14, 15, 16, 17, 22, 23, 24, 25]):
            row = 2 + 4 * (position % 4) - number
            y[row, column] = 400 + 100 * position
        layer = Layer(kind=kind, src=0, shift=7, scales=[9] * 16, last=True)
        case.tile(y, program=[layer])
    return case


def case_dr3_flat():
    case = CaseBuilder("dr3_flat", 7, note="flat 1000 with taps summing to 126: r is 16 inside")
    case.kernel(box_kernel(126))
    flat = np.full((ROWS, COLUMNS), 1000, dtype=np.int64)
    r_only = data_step(last=False)[:1]
    r_only[0].last = True
    r_image = case.tile(flat, program=r_only)
    if np.abs(r_image[2:-2, 2:-2]).max() > 16:
        raise AssertionError("dr3_flat: r is not near zero")
    case.tile(flat, program=data_step())
    return case


def case_dr4_motion():
    case = CaseBuilder("dr4_motion", 8, separate_x=True, note="diagonal motion blur: r is zero inside, z equals x")
    taps = motion_kernel()
    case.kernel(taps)
    for program in ([data_step()[0]], data_step()):
        program[-1].last = True
        scene = np.clip(
            np.rint(np.kron(case.rng.uniform(-1500, 1500, (5, 9)), np.ones((4, 4))) + case.rng.normal(0, 100, (20, 36))),
            -2048, 2047).astype(np.int64)
        x = scene[2:-2, 2:-2]
        y = blur(scene, taps)
        output = case.tile(y, x, program)
        expected = 0 if len(program) == 1 else x
        if np.any((output - expected)[1:, 1:] != 0):
            raise AssertionError("dr4_motion: not zero at the true image")
    return case


def case_dr5_two_tiles():
    case = CaseBuilder("dr5_two_tiles", 9, note="two different tiles, each as from a fresh start")
    case.kernel(random_kernel(case.rng))
    for low, high in ((-1500, 500), (-200, 1800)):
        program = data_step(r_shift=8, z_shift=9, z_scale=2, last=False) + [
            conv(1, 4, 0, relu=True),
            conv(4, 1, 1, residual=RESIDUAL_X, save=True, last=True, target=150),
        ]
        case.tile(smooth_image(case.rng, low, high), program=program)
    return case


def case_separate_x():
    case = CaseBuilder("separate_x", 10, separate_x=True, note="x apart from y, then a data step and a denoiser pass")
    case.kernel(random_kernel(case.rng))
    y = smooth_image(case.rng, -1000, 1000)
    x = np.clip(y + case.rng.integers(-300, 300, y.shape), -2048, 2047)
    case.tile(y, x, data_step(z_shift=9, z_scale=3))
    y = smooth_image(case.rng, -1000, 1000)
    x = smooth_image(case.rng, -800, 800)
    program = [conv(1, 4, 0, relu=True), conv(4, 1, 1, residual=RESIDUAL_X, save=True, last=True, target=200)]
    case.tile(y, x, program)
    return case


def case_load_error():
    case = CaseBuilder("load_error", 11, note="load_last on beat 40: load_error, no results")
    case.kernel(random_kernel(case.rng))
    case.tile(smooth_image(case.rng), program=data_step())
    case.load_beats[40] = (1, case.load_beats[40][1])
    case.result_beats = []
    case.expected_status = 0x6
    return case


def case_record_error():
    case = CaseBuilder("record_error", 12, note="second layer record one beat short: record_error, no results")
    case.kernel(random_kernel(case.rng))
    case.tile(smooth_image(case.rng), program=[conv(1, 4, 0, relu=True), conv(4, 1, 1, last=True)])
    second = case.tiles[0]["first_weight_beat"] + case.tiles[0]["layers"][0].record_beats
    end = case.tiles[0]["last_weight_beat"]
    case.weight_beats[end - 2] = (1, case.weight_beats[end - 2][1])
    case.weight_beats[end - 1] = (0, case.weight_beats[end - 1][1])
    if second >= end - 2:
        raise AssertionError("record_error: second record too short")
    case.result_beats = []
    case.expected_status = 0xA
    return case


CASES = [
    case_smoke,
    case_workload,
    case_random_a,
    case_random_b,
    case_random_c,
    case_dr2_boundary,
    case_dr3_flat,
    case_dr4_motion,
    case_dr5_two_tiles,
    case_separate_x,
    case_load_error,
    case_record_error,
]


def main():
    if os.path.isdir(CASES_DIRECTORY):
        for entry in sorted(os.listdir(CASES_DIRECTORY)):
            path = os.path.join(CASES_DIRECTORY, entry)
            if os.path.isdir(path):
                shutil.rmtree(path)
    os.makedirs(CASES_DIRECTORY, exist_ok=True)
    for make_case in CASES:
        case = make_case()
        case.check()
        cycles = case.write()
        print("%-14s %4d load, %5d weight, %4d result beats, about %6d cycles"
              % (case.name, len(case.load_beats), len(case.weight_beats), len(case.result_beats), cycles))


if __name__ == "__main__":
    main()
