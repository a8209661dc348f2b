#!/usr/bin/env python3
"""Bit-exact reference model of the angular correlation and variance engine.

Used as a library by the case generator and the tests, or from the command
line to turn a stimulus file and its frame images into expected result words:

    python3 model/ace_model.py tests/cases/NAME.stim.hex tests/cases/frames.hex -o OUT
"""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent
PARAMS_FILE = REPO / "rtl" / "ace_params.vh"

SIZE = 128
BEATS = 1024
RINGS = 24
ANGLES = 128
BINS = 8
ENGINES = 4
MASK64 = (1 << 64) - 1

KIND_FRAME = 1
KIND_DUMP = 2
DUMP_LENGTH = 1 + 2 * RINGS + 1

CMD_END = 0x0
CMD_FRAME = 0x1
CMD_CONFIG = 0x2
CMD_PAUSE = 0x3
CMD_SEGMENT = 0x5


def read_order_lanes(path=PARAMS_FILE):
    text = Path(path).read_text()
    match = re.search(r"`define\s+ACE_ORDER_LANES\s+(\d+)", text)
    if not match:
        raise ValueError(f"ACE_ORDER_LANES not defined in {path}")
    lanes = int(match.group(1))
    if not 3 <= lanes <= 5:
        raise ValueError(f"ACE_ORDER_LANES = {lanes} is outside 3 to 5")
    return lanes


ORDER_LANES = read_order_lanes()


def ring_words_per_record(lanes):
    return (lanes + 2) // 2


def frame_length(lanes):
    return 1 + RINGS * ring_words_per_record(lanes)


# TABLES

COS = np.array([math.floor(1024 * math.cos(2 * math.pi * k / ANGLES) + 0.5)
                for k in range(ANGLES)], dtype=np.int64)
SIN = COS[(np.arange(ANGLES) + 96) % ANGLES]
ANGLE = np.arange(ANGLES, dtype=np.int64)


# CONFIGURATION

ADDR_CENTER_X = 0x00
ADDR_CENTER_Y = 0x01
ADDR_T00 = 0x02
ADDR_T01 = 0x03
ADDR_T10 = 0x04
ADDR_T11 = 0x05
ADDR_RADIUS = 0x10
ADDR_ORDER = 0x30
ADDR_BIN = 0x38
ADDR_DUMP = 0x3F


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Config:
    """Pending configuration registers, raw register values."""

    def __init__(self, lanes=None):
        self.lanes = ORDER_LANES if lanes is None else lanes
        self.center_x = 0x4000
        self.center_y = 0x4000
        self.transform = [0x4000, 0x0000, 0x0000, 0x4000]  # t00 t01 t10 t11
        self.radius = [0x0200 * (r + 1) for r in range(RINGS)]
        self.order = [2 * (j + 1) for j in range(self.lanes)]
        self.bin = 0

    def copy(self):
        other = Config(self.lanes)
        other.center_x = self.center_x
        other.center_y = self.center_y
        other.transform = list(self.transform)
        other.radius = list(self.radius)
        other.order = list(self.order)
        other.bin = self.bin
        return other

    def write(self, word):
        """Apply one configuration beat (frame_data[31:0]); return a dumped bin or None."""
        if not (word >> 31) & 1:
            return None
        address = (word >> 16) & 0xFF
        data = word & 0xFFFF
        if address == ADDR_CENTER_X:
            self.center_x = data
        elif address == ADDR_CENTER_Y:
            self.center_y = data
        elif ADDR_T00 <= address <= ADDR_T11:
            self.transform[address - ADDR_T00] = data
        elif ADDR_RADIUS <= address < ADDR_RADIUS + RINGS:
            self.radius[address - ADDR_RADIUS] = data
        elif ADDR_ORDER <= address < ADDR_ORDER + self.lanes:
            self.order[address - ADDR_ORDER] = data & 0x7F
        elif address == ADDR_BIN:
            self.bin = data & 0x7
        elif address == ADDR_DUMP:
            return data & 0x7
        return None

    def geometry_key(self):
        return (self.center_x, self.center_y, tuple(self.transform), tuple(self.radius))

    def engine_words(self):
        """The 30 + L words that the top sends to an engine during a load."""
        return ([self.center_x, self.center_y] + list(self.transform)
                + list(self.radius) + list(self.order))


def config_word(address, data, enable=True):
    return (int(enable) << 31) | ((address & 0xFF) << 16) | (data & 0xFFFF)


def fixed(value, fraction_bits):
    return int(round(value * (1 << fraction_bits))) & 0xFFFF


def transform_values(scale, angle):
    """Symmetric ellipse transform, axis scales rotated by angle in degrees."""
    a, b = scale
    c = math.cos(math.radians(angle))
    s = math.sin(math.radians(angle))
    return [a * c * c + b * s * s, (a - b) * s * c, (a - b) * s * c, a * s * s + b * c * c]


def geometry_writes(center=(64.0, 64.0), scale=(1.0, 1.0), angle=0.0, radii=None,
                    transform=None):
    """Register writes (address, data) of a geometry given in pixels."""
    writes = [(ADDR_CENTER_X, fixed(center[0], 8)), (ADDR_CENTER_Y, fixed(center[1], 8))]
    values = transform if transform is not None else transform_values(scale, angle)
    writes += [(ADDR_T00 + i, fixed(v, 14)) for i, v in enumerate(values)]
    if radii is not None:
        writes += [(ADDR_RADIUS + r, fixed(radius, 8)) for r, radius in enumerate(radii)]
    return writes


def geometry_config(**geometry):
    config = Config()
    for address, data in geometry_writes(**geometry):
        config.write(config_word(address, data))
    return config


def register_writes(center_x, center_y, transform, radius):
    """Register writes of a geometry given as raw register values."""
    if len(radius) != RINGS:
        raise ValueError(f"{len(radius)} radii, expected {RINGS}")
    if not all(0 <= v <= 0xFFFF for v in [center_x, center_y] + list(radius)):
        raise ValueError("centre and radius registers are unsigned 16-bit values")
    if not all(-0x8000 <= t <= 0xFFFF for t in transform):
        raise ValueError("transform registers are 16-bit values")
    writes = [(ADDR_CENTER_X, center_x), (ADDR_CENTER_Y, center_y)]
    writes += [(ADDR_T00 + i, t) for i, t in enumerate(transform)]
    writes += [(ADDR_RADIUS + r, value) for r, value in enumerate(radius)]
    return [(address, data & 0xFFFF) for address, data in writes]


def register_config(**registers):
    config = Config()
    for address, data in register_writes(**registers):
        config.write(config_word(address, data))
    return config


# SAMPLE POINTS

def sample_points(config):
    """Points of every ring and angle, 8 fraction bits, as arrays of shape (24, 128)."""
    radius = np.array(config.radius, dtype=np.int64)[:, None]
    t00, t01, t10, t11 = (signed16(t) for t in config.transform)
    rt00 = (radius * t00) >> 14
    rt01 = (radius * t01) >> 14
    rt10 = (radius * t10) >> 14
    rt11 = (radius * t11) >> 14
    x = config.center_x + ((rt00 * COS + rt01 * SIN) >> 10)
    y = config.center_y + ((rt10 * COS + rt11 * SIN) >> 10)
    return x, y


def point_fields(x, y):
    """Integer parts, fractions and the inside mask of sample points."""
    xi = x >> 8
    yi = y >> 8
    fx = x & 0xFF
    fy = y & 0xFF
    inside = (xi >= 0) & (xi <= SIZE - 2) & (yi >= 0) & (yi <= SIZE - 2)
    return xi, yi, fx, fy, inside


# INTERPOLATION

def interpolate(image, x, y):
    """Samples s (counts, 4 fraction bits) at the given points of an image[y][x]."""
    xi, yi, fx, fy, inside = point_fields(x, y)
    xs = np.where(inside, xi, 0)
    ys = np.where(inside, yi, 0)
    pixels = image.astype(np.int64)
    p00 = pixels[ys, xs]
    p10 = pixels[ys, xs + 1]
    p01 = pixels[ys + 1, xs]
    p11 = pixels[ys + 1, xs + 1]
    h0 = 256 * p00 + (p10 - p00) * fx
    h1 = 256 * p01 + (p11 - p01) * fx
    s = (256 * h0 + (h1 - h0) * fy) >> 12
    return np.where(inside, s, 0)


# RING RESULTS

def dft_tables(order):
    index = (np.array(order, dtype=np.int64)[:, None] * ANGLE) % ANGLES
    return COS[index], SIN[index]


def ring_results(samples, order):
    """Ring sums S (24,) and powers P (24, L) as Python-int-safe int64 arrays."""
    cos_table, sin_table = dft_tables(order)
    total = samples.sum(axis=1)
    real = samples @ cos_table.T
    imag = samples @ sin_table.T
    power = (real >> 14) ** 2 + (imag >> 14) ** 2
    return total, power


def ring_record(ring, total, powers, lanes):
    """The W words of one ring record."""
    words_per_ring = ring_words_per_record(lanes)
    power = [int(p) for p in powers] + [0] * (2 * words_per_ring - lanes)
    if not 0 <= int(total) < 1 << 19 or not all(0 <= p < 1 << 31 for p in power):
        raise ValueError(f"ring {ring}: S or P outside the specification's range")
    words = [(power[0] << 32) | ((ring & 0x1F) << 24) | (int(total) & 0x7FFFF)]
    for i in range(1, words_per_ring):
        words.append((power[2 * i] << 32) | power[2 * i - 1])
    return words


# HEADERS

def header(kind, length, sequence, bin_index, abort=False, repeat=False,
           length_error=False, lost=0):
    return ((kind & 0xF) << 60 | (length & 0xFF) << 52 | (sequence & 0xFFFF) << 36
            | (bin_index & 0x7) << 32 | int(abort) << 31 | int(repeat) << 30
            | int(length_error) << 29 | min(lost, 0xFFFF))


def decode_header(word):
    return {
        "kind": (word >> 60) & 0xF,
        "length": (word >> 52) & 0xFF,
        "sequence": (word >> 36) & 0xFFFF,
        "zero35": (word >> 35) & 1,
        "bin": (word >> 32) & 0x7,
        "abort": (word >> 31) & 1,
        "repeat": (word >> 30) & 1,
        "length_error": (word >> 29) & 1,
        "zero28_16": (word >> 16) & 0x1FFF,
        "lost": word & 0xFFFF,
    }


# WHOLE BLOCK

class FrameResult:
    def __init__(self, sequence, engine, config, image_index, length_error, total, power):
        self.sequence = sequence
        self.engine = engine
        self.config = config
        self.image_index = image_index
        self.length_error = length_error
        self.total = total
        self.power = power

    def ring_words(self):
        lanes = self.config.lanes
        return [ring_record(r, self.total[r], self.power[r], lanes) for r in range(RINGS)]


class AceBlock:
    """Core state between resets: pending configuration, sums, sequence numbers."""

    def __init__(self, images, lanes=None):
        self.images = images
        self.lanes = ORDER_LANES if lanes is None else lanes
        self.geometry_cache = {}
        self.reset()

    def reset(self):
        self.config = Config(self.lanes)
        self.sequence = 0
        self.frame_count = 0
        self.abort_pending = True
        self.sums = [[0] * RINGS for _ in range(BINS)]
        self.squares = [[0] * RINGS for _ in range(BINS)]
        self.counts = [0] * BINS
        self.records = []
        self.frames = []

    def _points(self, config):
        key = config.geometry_key()
        points = self.geometry_cache.get(key)
        if points is None:
            points = sample_points(config)
            self.geometry_cache[key] = points
        return points

    def _header(self, kind, length, bin_index, length_error=False):
        word = header(kind, length, self.sequence, bin_index,
                      abort=self.abort_pending, length_error=length_error)
        self.abort_pending = False
        self.sequence = (self.sequence + 1) & 0xFFFF
        return word

    def frame(self, image_index, length_error=False):
        config = self.config.copy()
        x, y = self._points(config)
        samples = interpolate(self.images[image_index], x, y)
        total, power = ring_results(samples, config.order)
        result = FrameResult(self.sequence, self.frame_count % ENGINES, config,
                             image_index, length_error, total, power)
        self.frames.append(result)
        self.frame_count += 1

        words = [self._header(KIND_FRAME, frame_length(self.lanes), config.bin, length_error)]
        for ring in result.ring_words():
            words.extend(ring)
        self.records.append(words)

        bin_index = config.bin
        for r in range(RINGS):
            s = int(total[r])
            self.sums[bin_index][r] = (self.sums[bin_index][r] + s) & MASK64
            self.squares[bin_index][r] = (self.squares[bin_index][r] + s * s) & MASK64
        self.counts[bin_index] = (self.counts[bin_index] + 1) & MASK64
        return result

    def dump(self, bin_index):
        words = [self._header(KIND_DUMP, DUMP_LENGTH, bin_index)]
        words.extend(self.sums[bin_index])
        words.extend(self.squares[bin_index])
        words.append(self.counts[bin_index])
        self.records.append(words)
        self.sums[bin_index] = [0] * RINGS
        self.squares[bin_index] = [0] * RINGS
        self.counts[bin_index] = 0

    def configure(self, word):
        dumped = self.config.write(word)
        if dumped is not None:
            self.dump(dumped)

    def result_words(self):
        """(word, last) pairs of every record so far, in record order."""
        out = []
        for words in self.records:
            for i, word in enumerate(words):
                out.append((word, i == len(words) - 1))
        return out


# FILE FORMATS

def read_hex_lines(path):
    lines = []
    for line in Path(path).read_text().split():
        lines.append(line.strip())
    return lines


def read_frames(path):
    """Frame images from frames.hex as a uint8 array [image][y][x]."""
    lines = read_hex_lines(path)
    if len(lines) % BEATS:
        raise ValueError(f"{path}: {len(lines)} lines is not a whole number of frames")
    if any(len(line) != 32 for line in lines):
        raise ValueError(f"{path}: every line must hold 32 hex digits")
    raw = np.frombuffer(bytes.fromhex("".join(lines)), dtype=np.uint8)
    beats = raw.reshape(-1, 16)[:, ::-1]
    return beats.reshape(-1, SIZE, SIZE).copy()


def frame_lines(image):
    beats = np.ascontiguousarray(image.reshape(BEATS, 16)[:, ::-1])
    return [beat.tobytes().hex() for beat in beats]


def write_frames(path, images):
    lines = []
    for image in images:
        lines.extend(frame_lines(np.asarray(image, dtype=np.uint8)))
    Path(path).write_text("\n".join(lines) + "\n")


def read_stimulus(path):
    commands = []
    for line in read_hex_lines(path):
        if len(line) != 16:
            raise ValueError(f"{path}: stimulus line {line!r} must hold 16 hex digits")
        commands.append(int(line, 16))
    return commands


def frame_command(image_index, last_low=False, last_early=False):
    return (CMD_FRAME << 60) | (int(last_early) << 17) | (int(last_low) << 16) | image_index


def config_command(word, last=False):
    return (CMD_CONFIG << 60) | (int(last) << 32) | (word & 0xFFFFFFFF)


def pause_command(cycles):
    return (CMD_PAUSE << 60) | (cycles & 0xFFFFFFFF)


def segment_command():
    return CMD_SEGMENT << 60


def end_command():
    return CMD_END << 60


def expect_line(word, last=False, separator=False):
    return f"{(int(separator) << 65) | (int(last) << 64) | word:018x}"


# STIMULUS

class StimulusError(ValueError):
    pass


def run_stimulus(commands, images, lanes=None):
    """Segments of a stimulus, each a finished AceBlock, in order."""
    segments = []
    block = AceBlock(images, lanes)
    packet_open = False
    for position, command in enumerate(commands):
        kind = command >> 60
        if kind == CMD_FRAME:
            if packet_open:
                raise StimulusError(f"command {position}: frame inside an open configuration packet")
            image_index = command & 0xFFFF
            if image_index >= len(images):
                raise StimulusError(f"command {position}: image {image_index} not in the frame file")
            last_low = bool((command >> 16) & 1)
            last_early = bool((command >> 17) & 1)
            block.frame(image_index, length_error=last_low or last_early)
        elif kind == CMD_CONFIG:
            packet_open = not (command >> 32) & 1
            block.configure(command & 0xFFFFFFFF)
        elif kind == CMD_PAUSE:
            pass
        elif kind in (CMD_SEGMENT, CMD_END):
            if packet_open:
                raise StimulusError(f"command {position}: segment ends inside a configuration packet")
            segments.append(block)
            if kind == CMD_END:
                return segments
            block = AceBlock(images, lanes)
            block.geometry_cache = segments[-1].geometry_cache
        else:
            raise StimulusError(f"command {position}: unknown command {kind:x}")
    raise StimulusError("stimulus has no end command")


def expect_lines(segments):
    lines = []
    for block in segments:
        for word, last in block.result_words():
            lines.append(expect_line(word, last))
        lines.append(expect_line(0, separator=True))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stimulus", help="NAME.stim.hex")
    parser.add_argument("frames", help="frames.hex")
    parser.add_argument("-o", "--output", help="write the expected words here instead of stdout")
    parser.add_argument("--params", default=str(PARAMS_FILE),
                        help="parameter header that defines ACE_ORDER_LANES")
    args = parser.parse_args(argv)

    lanes = read_order_lanes(args.params)
    images = read_frames(args.frames)
    segments = run_stimulus(read_stimulus(args.stimulus), images, lanes)
    text = "\n".join(expect_lines(segments)) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
