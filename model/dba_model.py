"""Bit-exact reference model of the deblur accelerator at its streams."""

import math
from dataclasses import dataclass, field

import numpy as np

ROWS = 16
COLUMNS = 32
LOAD_BEATS = 64
SAMPLE_BITS = 12
ACCUMULATOR_BITS = 24

RECORD_KERNEL = 1
RECORD_LAYER = 2

LAYER_3X3 = 0
LAYER_KERNEL = 1
LAYER_FLIPPED = 2

RESIDUAL_NONE = 0
RESIDUAL_Y = 1
RESIDUAL_X = 2

STATUS_ABORT = 1
STATUS_DISCARDING = 2
STATUS_LOAD_ERROR = 4
STATUS_RECORD_ERROR = 8

BUFFER_NAMES = "PQ"


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


class FramingError(Exception):
    def __init__(self, status_bit, message):
        super().__init__(message)
        self.status_bit = status_bit


@dataclass
class Layer:
    kind: int = LAYER_3X3
    cin: int = 1
    cout: int = 1
    src: int = 0
    residual: int = RESIDUAL_NONE
    shift: int = 0
    relu: bool = False
    save: bool = False
    last: bool = False
    scales: list = field(default_factory=lambda: [0] * 16)
    weights: np.ndarray = None

    @property
    def groups(self):
        return math.ceil(self.cout / 4)

    @property
    def taps(self):
        return 9 if self.kind == LAYER_3X3 else 25

    @property
    def entries(self):
        if self.kind != LAYER_3X3:
            return 0
        return 9 * self.groups * self.cin

    @property
    def record_beats(self):
        return 5 + math.ceil(self.entries / 2)

    @property
    def cycles(self):
        return ROWS * self.groups * self.cin * self.taps


# Weight stream encoding

def encode_header(layer, unused=0):
    word = RECORD_LAYER
    word |= layer.kind << 4
    word |= (layer.cin - 1) << 6
    word |= (layer.cout - 1) << 10
    word |= layer.src << 14
    word |= layer.residual << 15
    word |= layer.shift << 17
    word |= int(layer.relu) << 22
    word |= int(layer.save) << 23
    word |= int(layer.last) << 24
    word |= unused << 25
    return word


def decode_header(word):
    layer = Layer()
    layer.kind = (word >> 4) & 3
    layer.cin = ((word >> 6) & 15) + 1
    layer.cout = ((word >> 10) & 15) + 1
    layer.src = (word >> 14) & 1
    layer.residual = (word >> 15) & 3
    layer.shift = (word >> 17) & 31
    layer.relu = bool((word >> 22) & 1)
    layer.save = bool((word >> 23) & 1)
    layer.last = bool((word >> 24) & 1)
    if layer.kind == 3:
        raise FramingError(STATUS_RECORD_ERROR, "layer field 3")
    if layer.residual == 3:
        raise FramingError(STATUS_RECORD_ERROR, "residual field 3")
    if layer.kind != LAYER_3X3 and (layer.cin != 1 or layer.cout != 1):
        raise FramingError(STATUS_RECORD_ERROR, "kernel layer with more than one channel")
    if layer.save and layer.residual == RESIDUAL_X and layer.cout > 4:
        raise FramingError(STATUS_RECORD_ERROR, "save with residual x over several groups")
    return layer


def weight_entries(layer):
    entries = []
    for e in range(layer.entries):
        g, rest = divmod(e, layer.cin * 9)
        ci, t = divmod(rest, 9)
        entry = 0
        for j in range(4):
            co = 4 * g + j
            if co < layer.cout:
                entry |= (int(layer.weights[co, ci, t]) & 0xFF) << (8 * j)
        entries.append(entry)
    return entries


def encode_layer_record(layer, unused_header=0, unused_scales=None):
    """Beats (last, data) of a layer record; unused_scales fills channels at or above cout."""
    beats = [encode_header(layer, unused_header)]
    for beat in range(4):
        word = 0
        for lane in range(4):
            co = 4 * beat + lane
            if co < layer.cout:
                value = layer.scales[co] & 0xFFFF
            elif unused_scales is not None:
                value = unused_scales[co] & 0xFFFF
            else:
                value = 0
            word |= value << (16 * lane)
        beats.append(word)
    entries = weight_entries(layer)
    if len(entries) % 2:
        entries.append(0)
    for m in range(0, len(entries), 2):
        beats.append(entries[m] | (entries[m + 1] << 32))
    return [(int(n == len(beats) - 1), word) for n, word in enumerate(beats)]


def encode_kernel_record(taps, unused=0):
    """Beats of a kernel record; unused fills the 7 spare bytes of the last beat."""
    words = [RECORD_KERNEL, 0, 0, 0, 0]
    for i, tap in enumerate(taps):
        words[1 + i // 8] |= (int(tap) & 0xFF) << (8 * (i % 8))
    words[4] |= (unused & ((1 << 56) - 1)) << 8
    return [(int(n == 4), word) for n, word in enumerate(words)]


def decode_layer_record(words):
    layer = decode_header(words[0])
    layer.scales = [sign_extend(words[1 + co // 4] >> (16 * (co % 4)), SAMPLE_BITS) for co in range(16)]
    if layer.kind == LAYER_3X3:
        layer.weights = np.zeros((layer.cout, layer.cin, 9), dtype=np.int64)
        for e in range(layer.entries):
            entry = (words[5 + e // 2] >> (32 * (e % 2))) & 0xFFFFFFFF
            g, rest = divmod(e, layer.cin * 9)
            ci, t = divmod(rest, 9)
            for j in range(4):
                co = 4 * g + j
                if co < layer.cout:
                    layer.weights[co, ci, t] = sign_extend(entry >> (8 * j), 8)
    return layer


# Pixel stream encoding

def encode_image(image, upper_bits=None):
    """64 beats of an image; upper_bits (16 x 32) fills lane bits 15:12, else sign extension."""
    beats = []
    for n in range(LOAD_BEATS):
        row = n // 4
        word = 0
        for lane in range(8):
            column = 8 * (n % 4) + lane
            value = int(image[row, column]) & 0xFFFF
            if upper_bits is not None:
                value = (value & 0xFFF) | ((int(upper_bits[row, column]) & 15) << 12)
            word |= value << (16 * lane)
        beats.append(word)
    return beats


def decode_image(words):
    image = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    for n, word in enumerate(words):
        for lane in range(8):
            image[n // 4, 8 * (n % 4) + lane] = sign_extend(word >> (16 * lane), SAMPLE_BITS)
    return image


def encode_load(y, x=None, y_upper=None, x_upper=None):
    words = encode_image(y, y_upper)
    if x is not None:
        words += encode_image(x, x_upper)
    return [(int(n == len(words) - 1), word) for n, word in enumerate(words)]


# Layer arithmetic

def correlate(inputs, weights):
    """Saturating correlation, zero padded; inputs (cin, 16, 32), weights (cout, cin, taps)."""
    cin = inputs.shape[0]
    cout = weights.shape[0]
    size = math.isqrt(weights.shape[2])
    radius = size // 2
    padded = np.zeros((cin, ROWS + 2 * radius, COLUMNS + 2 * radius), dtype=np.int64)
    padded[:, radius:radius + ROWS, radius:radius + COLUMNS] = inputs
    acc = np.zeros((cout, ROWS, COLUMNS), dtype=np.int64)
    saturations = 0
    for ci in range(cin):
        for t in range(size * size):
            dy, dx = divmod(t, size)
            window = padded[ci, dy:dy + ROWS, dx:dx + COLUMNS]
            total = acc + weights[:, ci, t, None, None] * window[None]
            acc = saturate(total, ACCUMULATOR_BITS)
            saturations += int(np.count_nonzero(acc != total))
    return acc, saturations


def rescale(acc, scale, shift, residual=None, relu=False):
    t = acc * scale
    if shift > 0:
        t = (t + (1 << (shift - 1))) >> shift
    if residual is not None:
        t = t + residual
    if relu:
        t = np.maximum(t, 0)
    return t


def requantize(acc, scale, shift, residual=None, relu=False):
    return saturate(rescale(acc, scale, shift, residual, relu), SAMPLE_BITS)


class DbaModel:
    """Memories and state of the block after power-up and a restart; unwritten SRAM words read as zero."""

    def __init__(self):
        self.feature_banks = {name: np.zeros((4, 256, 8), dtype=np.int64) for name in BUFFER_NAMES}
        self.observation_bank = np.zeros((256, 4), dtype=np.int64)
        self.kernel = None
        self.status = STATUS_ABORT
        self.output_buffer = None
        self.written = {name: set() for name in BUFFER_NAMES}
        self.stale_reads = []
        self.accumulator_saturations = 0
        self.output_saturations = 0
        self.tile_outputs = []
        self.error_message = None

    # Control

    @property
    def discarding(self):
        return bool(self.status & STATUS_DISCARDING)

    def restart(self):
        self.status &= ~STATUS_DISCARDING

    def clear_status(self):
        self.status &= STATUS_DISCARDING

    # Memory views

    def read_channel(self, buffer, channel):
        words = self.feature_banks[buffer][:, 16 * channel:16 * channel + ROWS, :]
        return words.transpose(1, 0, 2).reshape(ROWS, COLUMNS).copy()

    def write_channel(self, buffer, channel, image):
        words = np.asarray(image, dtype=np.int64).reshape(ROWS, 4, 8).transpose(1, 0, 2)
        self.feature_banks[buffer][:, 16 * channel:16 * channel + ROWS, :] = words
        self.written[buffer].add(channel)

    def read_observation(self, half):
        return self.observation_bank[128 * half:128 * half + 128].reshape(ROWS, COLUMNS).copy()

    def write_observation(self, half, image):
        self.observation_bank[128 * half:128 * half + 128] = np.asarray(image).reshape(128, 4)

    def feature_word(self, buffer, bank, address):
        return sum((int(v) & 0xFFFF) << (16 * i) for i, v in enumerate(self.feature_banks[buffer][bank, address]))

    def observation_word(self, address):
        return sum((int(v) & 0xFFFF) << (16 * i) for i, v in enumerate(self.observation_bank[address]))

    # Pixel tile

    def load_tile(self, y, x=None):
        self.written = {name: set() for name in BUFFER_NAMES}
        self.output_buffer = None
        self.write_observation(0, y)
        self.write_observation(1, y if x is None else x)
        self.write_channel("P", 0, y if x is None else x)

    def set_kernel(self, taps):
        self.kernel = [int(tap) for tap in taps]

    def layer_weights(self, layer):
        if layer.kind == LAYER_3X3:
            return np.asarray(layer.weights, dtype=np.int64)
        if self.kernel is None:
            raise ValueError("kernel layer before any kernel record")
        taps = self.kernel[::-1] if layer.kind == LAYER_KERNEL else self.kernel
        return np.array(taps, dtype=np.int64).reshape(1, 1, 25)

    def accumulate(self, layer):
        source = BUFFER_NAMES[layer.src]
        for channel in range(layer.cin):
            if channel not in self.written[source]:
                self.stale_reads.append((source, channel))
        inputs = np.stack([self.read_channel(source, c) for c in range(layer.cin)])
        acc, saturations = correlate(inputs, self.layer_weights(layer))
        self.accumulator_saturations += saturations
        return acc

    def run_layer(self, layer):
        acc = self.accumulate(layer)

        residual = None
        if layer.residual != RESIDUAL_NONE:
            residual = self.read_observation(layer.residual - 1)

        scales = np.array(layer.scales[:layer.cout], dtype=np.int64)[:, None, None]
        values = rescale(acc, scales, layer.shift, residual, layer.relu)
        outputs = saturate(values, SAMPLE_BITS)
        self.output_saturations += int(np.count_nonzero(outputs != values))

        destination = BUFFER_NAMES[1 - layer.src]
        for co in range(layer.cout):
            self.write_channel(destination, co, outputs[co])
        if layer.save:
            self.write_observation(1, outputs[0])
        self.output_buffer = destination
        return outputs

    def unload(self):
        image = self.read_channel(self.output_buffer, 0)
        self.tile_outputs.append(image)
        words = encode_image(image)
        return [(int(n == LOAD_BEATS - 1), word) for n, word in enumerate(words)]

    # Streams

    def run(self, load_beats, weight_beats, separate_x=False):
        """Result beats for the given streams, until the loads run out or a framing error."""
        results = []
        if self.discarding:
            return results
        load_position = 0
        weight_position = 0
        load_length = 2 * LOAD_BEATS if separate_x else LOAD_BEATS
        try:
            while load_position < len(load_beats):
                words = take_beats(load_beats, load_position, load_length, STATUS_LOAD_ERROR)
                if words is None:
                    break
                load_position += load_length
                y = decode_image(words[:LOAD_BEATS])
                x = decode_image(words[LOAD_BEATS:]) if separate_x else None
                self.load_tile(y, x)

                finished = False
                started = False
                while not finished:
                    if weight_position >= len(weight_beats):
                        return results
                    header = weight_beats[weight_position][1]
                    kind = header & 15
                    if kind == RECORD_KERNEL:
                        if started:
                            raise FramingError(STATUS_RECORD_ERROR, "kernel record inside a program")
                        words = take_beats(weight_beats, weight_position, 5, STATUS_RECORD_ERROR)
                        if words is None:
                            return results
                        weight_position += 5
                        self.set_kernel(sign_extend(words[1 + i // 8] >> (8 * (i % 8)), 8) for i in range(25))
                    elif kind == RECORD_LAYER:
                        layer = decode_header(header)
                        words = take_beats(weight_beats, weight_position, layer.record_beats, STATUS_RECORD_ERROR)
                        if words is None:
                            return results
                        weight_position += layer.record_beats
                        started = True
                        self.run_layer(decode_layer_record(words))
                        finished = layer.last
                    else:
                        raise FramingError(STATUS_RECORD_ERROR, "record kind %d" % kind)
                results += self.unload()
        except FramingError as error:
            self.status |= error.status_bit | STATUS_DISCARDING
            self.error_message = str(error)
        return results


def take_beats(beats, position, length, status_bit):
    """Data of one record or load, checking its last flags; None when the stream ends first."""
    words = []
    for n in range(length):
        if position + n >= len(beats):
            return None
        last, data = beats[position + n]
        if bool(last) != (n == length - 1):
            raise FramingError(status_bit, "last flag on beat %d of %d" % (n, length))
        words.append(data)
    return words


def run_streams(load_beats, weight_beats, separate_x=False):
    model = DbaModel()
    results = model.run(load_beats, weight_beats, separate_x)
    return results, model
