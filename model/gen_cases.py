#!/usr/bin/env python3
"""Generate tests/cases: the frame images, every stimulus and its expected words.

Run from anywhere as

    python3 model/gen_cases.py [--out DIR]

The output is fully determined by the fixed seeds below, the model and the
lane count in rtl/ace_params.vh.
"""

import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ace_model as model  # noqa: E402
import gather_model  # noqa: E402
from ace_model import (  # noqa: E402
    ADDR_BIN, ADDR_CENTER_X, ADDR_CENTER_Y, ADDR_DUMP, ADDR_ORDER, ADDR_RADIUS,
    RINGS, SIZE, config_command, config_word, end_command, fixed, frame_command,
    geometry_writes, pause_command, segment_command)

CASES_DIR = model.REPO / "tests" / "cases"
IMAGE_SEED = 20240611
RANDOM_SEED = 7321

TESTS = ["workload", "geometry_worst", "geometry_center", "config", "stalls", "dumps",
         "core_reset_words", "reset_core", "reset_readout", "reset_min", "random", "geometry_edge",
         "trickle", "burst"]

# Cases whose frames the testbench times against the gather cycle model
GATHER_TIMED = ["geometry_center"]

# Worst circle of the gather sweep, set d (python3 model/gather_model.py --sweep)
WORST_GEOMETRY = dict(center=(64.0, 64.0), radii=[48.5] * RINGS)
WORST_CYCLES = 2328


# FRAME IMAGES

def diffraction_image(rng, center, ellipse, angle, disc, rings, background):
    """Bright disc plus modulated rings on a diffuse background, Poisson counts."""
    yy, xx = np.mgrid[0:SIZE, 0:SIZE].astype(np.float64)
    dx = xx - center[0]
    dy = yy - center[1]
    cos_a = math.cos(angle)
    sin_a = math.sin(angle)
    u = (dx * cos_a + dy * sin_a) / ellipse[0]
    v = (-dx * sin_a + dy * cos_a) / ellipse[1]
    radius = np.hypot(u, v)
    theta = np.arctan2(v, u)

    intensity = background * np.exp(-radius / 35.0)
    disc_radius, disc_level = disc
    intensity += disc_level / (1.0 + np.exp((radius - disc_radius) / 0.6))
    for ring_radius, width, level, harmonics in rings:
        modulation = np.ones_like(theta)
        for order, depth, phase in harmonics:
            modulation += depth * np.cos(order * (theta - phase))
        profile = np.exp(-0.5 * ((radius - ring_radius) / width) ** 2)
        intensity += level * profile * np.clip(modulation, 0.0, None)

    counts = rng.poisson(np.clip(intensity, 0.0, None))
    return np.clip(counts, 0, 255).astype(np.uint8)


def random_harmonics(rng):
    orders = rng.choice([2, 3, 4, 6, 8, 10, 12], size=rng.randint(1, 4), replace=False)
    return [(int(n), rng.uniform(0.2, 0.9), rng.uniform(0, 2 * math.pi)) for n in orders]


def make_images():
    rng = np.random.RandomState(IMAGE_SEED)
    images = []

    # diffraction patterns
    for _ in range(12):
        center = (64.3 + rng.uniform(-1.5, 1.5), 63.6 + rng.uniform(-1.5, 1.5))
        ellipse = (1.0 + rng.uniform(0.0, 0.04), 1.0 - rng.uniform(0.0, 0.04))
        disc = (rng.uniform(3.0, 7.0), rng.uniform(150.0, 255.0))
        rings = []
        for ring_radius in sorted(rng.uniform(9.0, 62.0, size=rng.randint(3, 7))):
            rings.append((ring_radius, rng.uniform(0.8, 3.0), rng.uniform(20.0, 160.0),
                          random_harmonics(rng)))
        images.append(diffraction_image(rng, center, ellipse, rng.uniform(0, math.pi),
                                        disc, rings, rng.uniform(5.0, 40.0)))

    # full-range noise, so that every pixel position differs from its neighbours
    images.append(rng.randint(0, 256, size=(SIZE, SIZE)).astype(np.uint8))

    # saturated frame, the largest ring sum
    images.append(np.full((SIZE, SIZE), 255, dtype=np.uint8))

    # ramp that wraps from 255 to 0 along both axes
    yy, xx = np.mgrid[0:SIZE, 0:SIZE]
    images.append(((5 * xx + 3 * yy) & 0xFF).astype(np.uint8))

    # hexagonal spot lattice with bright frame edges
    spots = np.zeros((SIZE, SIZE))
    for a in range(-6, 7):
        for b in range(-6, 7):
            px = 64.0 + 11.0 * a + 5.5 * b
            py = 64.0 + 9.526 * b
            spots += 180.0 * np.exp(-((xx - px) ** 2 + (yy - py) ** 2) / 3.0)
    spots[0, :] = spots[-1, :] = spots[:, 0] = spots[:, -1] = 200.0
    images.append(np.clip(rng.poisson(spots + 4.0), 0, 255).astype(np.uint8))
    return images


# CONFIGURATION PACKETS

def order_writes(orders):
    return [(ADDR_ORDER + j, n) for j, n in enumerate(orders[:model.ORDER_LANES])]


def packet(beats):
    """Configuration commands; beats are (address, data) writes or raw 32-bit words."""
    words = [b if isinstance(b, int) else config_word(*b) for b in beats]
    return [config_command(w, last=(i == len(words) - 1)) for i, w in enumerate(words)]


def even_radii(first, last):
    step = (last - first) / (RINGS - 1)
    return [first + step * r for r in range(RINGS)]


SMALL_RADII = even_radii(1.0, 12.5)
WIDE_RADII = even_radii(2.5, 60.0)
DEFAULT_ORDERS = [2 * (j + 1) for j in range(model.ORDER_LANES)]


# CASES

def case_workload():
    setup = geometry_writes((64.3, 63.6), (1.03, 0.97), 12.0, WIDE_RADII)
    setup += order_writes(DEFAULT_ORDERS) + [(ADDR_BIN, 1)]
    commands = packet(setup)
    sequence = list(range(16)) + [5, 10, 15, 0]
    commands += [frame_command(i) for i in sequence]
    commands += packet([(ADDR_DUMP, 1)])
    return commands + [end_command()]


def case_geometry_worst():
    commands = packet(geometry_writes(**WORST_GEOMETRY))
    commands += [frame_command(i) for i in (0, 1, 2, 12, 3, 4, 14, 5)]
    return commands + [end_command()]


def case_geometry_center():
    commands = packet(geometry_writes((64.0, 64.0), radii=SMALL_RADII))
    commands += [frame_command(i) for i in (0, 12, 1, 14)]
    commands += packet(geometry_writes((68.0, 64.0), radii=[0.9] * RINGS))
    commands += [frame_command(i) for i in (2, 12, 3, 15)]
    return commands + [end_command()]


# Port B starts every ring at (3.0, 0.5), in word column 0 of row 0, and its
# first point of a frame follows the idle cycles at the start of the gather.
CORNER_GEOMETRY = geometry_writes((64.0, 0.5), radii=[61.0] * RINGS)

# The swapped transform puts the leftmost point of each ring at angle 96, on
# port B. It lies 1/64 px left of the frame, between two points of word
# column 0 in rows 1 and 0, so port B reads row 1, skips one point and then
# needs row 0.
EDGE_RADIUS = 17.0
EDGE_GEOMETRY = geometry_writes((EDGE_RADIUS - 4 / 256, 248 / 256), transform=[0.0, 1.0, -1.0, 0.0],
                                radii=[EDGE_RADIUS] * RINGS)


def case_geometry_edge():
    # Images 12 (noise) and 14 (ramp) alternate on each engine, so that words
    # kept from its previous frame differ from the ones it must read.
    noise, ramp = 12, 14
    commands = packet(CORNER_GEOMETRY + [(ADDR_BIN, 0)])
    commands += [frame_command(i) for i in (noise, ramp, noise, ramp, ramp, noise, ramp, noise)]
    commands += packet(EDGE_GEOMETRY + [(ADDR_BIN, 1)])
    commands += [frame_command(i) for i in (noise, ramp, 0, 15)]
    commands += packet([(ADDR_DUMP, 0), (ADDR_DUMP, 1)])
    return commands + [end_command()]


def case_config():
    lanes = model.ORDER_LANES
    order_sets = [[1, 3, 5, 7, 9], [0, 64, 127, 31, 17], [2, 3, 4, 5, 6], [9, 10, 11, 12, 13],
                  [6, 12, 18, 24, 30], [127, 126, 65, 63, 1], [16, 32, 48, 96, 112],
                  [4, 4, 4, 4, 4], [8, 1, 0, 2, 126], [5, 10, 20, 40, 80], [33, 66, 99, 3, 7]]
    for k in range(1, len(order_sets)):
        assert order_sets[k][:lanes] != order_sets[k - 1][:lanes]
        if k >= 4:
            assert order_sets[k][:lanes] != order_sets[k - 4][:lanes]

    edge_radii = [0.0, 1.0, 2.0, 4.0, 6.0, 6.5, 7.0, 8.0, 10.0, 12.0, 16.0, 20.0,
                  24.0, 28.0, 32.0, 40.0, 48.0, 56.0, 64.0, 80.0, 90.0, 120.0, 200.0, 255.99]
    unlisted = [0x06, 0x0F, 0x28, 0x2F, 0x37, 0x39, 0x3E, 0x40, 0x7F, 0xFF]
    if lanes < 8:
        unlisted.append(ADDR_ORDER + lanes)
    first = [config_word(ADDR_CENTER_X, 0x1234, enable=False)]
    first += [(ADDR_CENTER_Y, fixed(30.0, 8))]
    first += geometry_writes((6.5, 100.25), transform=[1.0, 0.05, -0.04, 1.02],
                             radii=edge_radii)
    first += [(address, 0xA5C3) for address in unlisted]
    first += [(ADDR_RADIUS + 5, fixed(3.0, 8)), (ADDR_RADIUS + 5, fixed(6.5, 8))]
    first += order_writes(order_sets[0]) + [(ADDR_BIN, 2)]
    first += [0x8000_0000 | (0x5A << 24) | (ADDR_BIN << 16) | 0xFFFB]

    mirror = geometry_writes((125.5, 126.75), transform=[-1.0, 0.25, -0.3, -0.75],
                             radii=even_radii(0.5, 40.0))
    extreme = geometry_writes((64.0, 64.0), transform=[32767 / 16384, -2.0, -2.0, 32767 / 16384],
                              radii=even_radii(0.0, 45.0))
    boundary = geometry_writes((63.0, 63.0), radii=[63.0, 63.5, 63.99, 64.0] * 6)
    # a far centre and the largest transform put points beyond 16, 17 and 18 bits
    far = geometry_writes((255.99, 255.99), transform=[32767 / 16384, -2.0, 32767 / 16384, -2.0],
                          radii=even_radii(100.0, 255.99))

    packets = [
        first,
        order_writes(order_sets[1]) + [(ADDR_BIN, 3)],
        order_writes(order_sets[2]),
        mirror + order_writes(order_sets[3]) + [(ADDR_BIN, 2)],
        order_writes(order_sets[4]) + [config_word(ADDR_BIN, 6, enable=False)],
        extreme + order_writes(order_sets[5]) + [(ADDR_BIN, 5)],
        order_writes(order_sets[6]) + [(ADDR_ORDER, 99), (ADDR_ORDER, order_sets[6][0])],
        order_writes(order_sets[7]) + [(ADDR_BIN, 3)],
        boundary + order_writes(order_sets[8]),
        order_writes(order_sets[9]) + [(ADDR_BIN, 2)],
        far + order_writes(order_sets[10]) + [(ADDR_BIN, 5)],
    ]
    frames = [frame_command(0), frame_command(1, last_low=True),
              frame_command(2, last_early=True), frame_command(3, last_low=True, last_early=True),
              frame_command(12), frame_command(4), frame_command(13, last_early=True),
              frame_command(14), frame_command(15), frame_command(5, last_low=True),
              frame_command(12)]

    commands = []
    for k, (writes, frame) in enumerate(zip(packets, frames)):
        if k == 6:
            commands += packet([config_word(ADDR_CENTER_X, 0x0100, enable=False)])
        commands += packet(writes)
        commands.append(frame)
    commands += packet([(ADDR_DUMP, 2), (ADDR_DUMP, 3)])
    commands += packet([(ADDR_DUMP, 5)])
    return commands + [end_command()]


def case_stalls():
    commands = [frame_command(i) for i in range(8)]
    commands += packet([(ADDR_DUMP, 0)])
    commands.append(segment_command())

    # The testbench holds result_ready low in this segment, so the first frame and fifteen dumps
    # fill the sixteen-entry token queue and a later frame's last beat waits at frame_ready.
    commands.append(frame_command(9))
    commands += packet([(ADDR_DUMP, b % 8) for b in range(15)])
    commands += [frame_command(i) for i in (10, 13, 2)]
    commands += packet([(ADDR_DUMP, 0)])
    return commands + [end_command()]


# The testbench raises result_ready for one cycle at a time, so every engine keeps both
# records of its output buffer full while the next rings are gathered.
def case_trickle():
    commands = packet(geometry_writes((64.0, 64.0), radii=SMALL_RADII) + [(ADDR_BIN, 3)])
    commands += [frame_command(i) for i in (0, 12, 1, 14, 2, 15)]
    commands += packet([(ADDR_DUMP, 3)])
    return commands + [end_command()]


# The testbench holds result_ready low until the frame's record backs up behind the result FIFO.
def case_burst():
    commands = packet(geometry_writes((64.0, 64.0), radii=SMALL_RADII) + [(ADDR_BIN, 2)])
    commands.append(frame_command(3))
    return commands + [end_command()]


def case_dumps():
    commands = packet(geometry_writes((64.3, 63.6), radii=SMALL_RADII) + [(ADDR_BIN, 0)])
    commands.append(frame_command(6))
    commands += packet([(ADDR_BIN, 5)])
    commands.append(frame_command(7))
    commands += packet([(ADDR_BIN, 7)])
    commands.append(frame_command(8))
    commands += packet([(ADDR_DUMP, 0), (ADDR_DUMP, 5), (ADDR_DUMP, 7)])
    for b in range(8):
        commands += packet([(ADDR_DUMP, b)])
    commands += packet([(ADDR_DUMP, b) for b in (7, 6, 5, 4, 3, 2, 1, 0)])

    commands += packet([(ADDR_BIN, 5)])
    commands.append(frame_command(9))
    commands += packet([(ADDR_DUMP, 5), (ADDR_DUMP, 5), (ADDR_BIN, 0)])
    commands.append(frame_command(10))
    commands += packet([(ADDR_DUMP, 7), (ADDR_BIN, 7)])
    commands.append(frame_command(11))
    for b in (0, 7, 0, 7, 5, 1, 2, 3):
        commands += packet([(ADDR_DUMP, b)])
    for _ in range(3):
        commands += packet([(ADDR_DUMP, b) for b in range(8)])
    for b in (4, 5, 6, 7, 0, 1, 2, 3, 0, 5, 7):
        commands += packet([(ADDR_DUMP, b)])
    return commands + [end_command()]


def case_core_reset_words():
    lanes = model.ORDER_LANES
    radii = [0.1 + 0.3 * r / (RINGS - 1) for r in range(RINGS)]
    commands = []
    for k in range(model.frame_length(lanes)):
        setup = geometry_writes((64.5, 64.5), radii=radii) + [(ADDR_BIN, k % 8)]
        commands += packet(setup)
        commands.append(frame_command(k % 16))
        commands.append(segment_command())
    for k in range(model.DUMP_LENGTH):
        commands += packet([(ADDR_DUMP, k % 8)])
        commands.append(segment_command())

    # Abort flag on a lost first header
    setup = packet(geometry_writes((64.5, 64.5), radii=radii) + [(ADDR_BIN, 0)])
    commands += setup + [frame_command(k) for k in range(6)] + [segment_command()]
    commands += setup + [frame_command(k) for k in (6, 7)]
    return commands + [end_command()]


def case_reset_core():
    commands = packet(geometry_writes((64.3, 63.6), (1.03, 0.97), 12.0, WIDE_RADII)
                      + [(ADDR_BIN, 1)])
    commands += [frame_command(i) for i in (0, 1, 2)]
    commands += packet([(ADDR_DUMP, 1)])
    commands.append(segment_command())
    commands += [frame_command(i) for i in (3, 4)]
    commands += packet([(ADDR_DUMP, 0)])
    commands.append(segment_command())
    commands += packet(geometry_writes((63.75, 64.25), radii=SMALL_RADII)
                       + order_writes([3, 5, 7, 9, 11]) + [(ADDR_BIN, 4)])
    commands += [frame_command(i) for i in (5, 12, 6)]
    commands += packet([(ADDR_DUMP, 4)])
    return commands + [end_command()]


def case_reset_readout():
    commands = packet(geometry_writes((64.3, 63.6), (1.03, 0.97), 12.0, WIDE_RADII)
                      + [(ADDR_BIN, 2)])
    commands += [frame_command(i) for i in (7, 8, 9, 10)]
    commands += packet([(ADDR_DUMP, 2)])
    commands += [frame_command(i) for i in (11, 12, 13, 14)]
    commands += packet([(ADDR_DUMP, 2)])
    return commands + [end_command()]


def case_reset_min():
    commands = [frame_command(0), segment_command()]
    commands += packet([(ADDR_DUMP, 0)]) + [segment_command()]
    commands += packet([(ADDR_BIN, 3)]) + [frame_command(12), segment_command()]
    commands += packet([(ADDR_DUMP, 6)]) + [segment_command()]
    commands += [frame_command(1)]
    return commands + [end_command()]


def random_geometry(rng):
    center = (rng.uniform(40.0, 88.0), rng.uniform(40.0, 88.0))
    scale = (1.0 + rng.uniform(-0.1, 0.1), 1.0 + rng.uniform(-0.1, 0.1))
    radii = sorted(rng.uniform(0.0, 62.0) for _ in range(RINGS))
    return geometry_writes(center, scale, rng.uniform(0.0, 180.0), radii)


def case_random():
    rng = random.Random(RANDOM_SEED)
    lanes = model.ORDER_LANES
    commands = []
    used_bins = set()
    for _ in range(8):
        writes = []
        if rng.random() < 0.7:
            writes += random_geometry(rng)
        writes += [(ADDR_ORDER + j, rng.randrange(128)) for j in range(lanes)
                   if rng.random() < 0.6]
        bin_index = rng.randrange(8)
        writes.append((ADDR_BIN, bin_index))
        used_bins.add(bin_index)
        if rng.random() < 0.3:
            writes.append(config_word(rng.randrange(256), rng.randrange(65536), enable=False))
        rng.shuffle(writes)
        commands += packet(writes)
        if rng.random() < 0.5:
            commands.append(pause_command(rng.randrange(1, 400)))
        commands.append(frame_command(rng.randrange(16)))
        if rng.random() < 0.35:
            commands += packet([(ADDR_DUMP, rng.choice(sorted(used_bins)))])
    commands += packet([(ADDR_DUMP, b) for b in sorted(used_bins)])
    return commands + [end_command()]


# ENGINE CASES
# Frames for the engine's own testbench, each an image and a geometry. Points far outside
# the frame claim no bank, so both ports take their last grant of the frame in one cycle,
# while the other geometries end on a single grant of port B.
OUTSIDE_GEOMETRY = dict(center=(255.0, 255.0), radii=[1.0] * RINGS)
WORKLOAD_GEOMETRY = dict(center=(64.3, 63.6), scale=(1.03, 0.97), angle=12.0, radii=WIDE_RADII)

ENGINE_CASES = {
    "engine_timing": [
        (0, WORKLOAD_GEOMETRY), (12, OUTSIDE_GEOMETRY), (1, dict(center=(64.0, 64.0), radii=SMALL_RADII)),
        (14, OUTSIDE_GEOMETRY), (2, dict(center=(68.0, 64.0), radii=[0.9] * RINGS)),
        (15, WORKLOAD_GEOMETRY), (13, OUTSIDE_GEOMETRY), (3, WORST_GEOMETRY),
    ],
}


def write_engine_case(out_dir, name, frames, images):
    """One block per frame: the image, the 30 + L words of its load, then per ring the
    cycle of its later last grant in the cycle model and the ring record words."""
    block = model.AceBlock(images)
    lines = []
    last_grants = set()
    for image_index, geometry in frames:
        block.config = model.geometry_config(**geometry)
        result = block.frame(image_index)
        gather = gather_model.simulate(result.config)
        last_a, last_b = gather.ring_last[RINGS - 1]
        last_grants.add(last_b - last_a)
        lines.append(f"frame {image_index}")
        lines.append("config " + " ".join(f"{w:04x}" for w in result.config.engine_words()))
        for ring, words in enumerate(result.ring_words()):
            done = max(gather.ring_last[ring])
            lines.append(f"ring {ring} {done} " + " ".join(f"{w:016x}" for w in words))
    # The load_ready check needs frames whose last grant is a pair and frames whose last
    # grant is port B's alone.
    if last_grants != {0, 1}:
        raise ValueError(f"{name}: port B's last grant follows port A's by {sorted(last_grants)} cycles only")
    (out_dir / f"{name}.engine.txt").write_text("\n".join(lines) + "\n")
    return len(frames)


# OUTPUT

def write_case(out_dir, name, commands, images):
    stim_path = out_dir / f"{name}.stim.hex"
    stim_path.write_text("".join(f"{c:016x}\n" for c in commands))
    segments = model.run_stimulus(model.read_stimulus(stim_path), images)
    lines = model.expect_lines(segments)
    (out_dir / f"{name}.expect.hex").write_text("\n".join(lines) + "\n")
    if name in GATHER_TIMED:
        write_gather_cycles(out_dir, name, segments)
    return len(segments), len(lines)


def write_gather_cycles(out_dir, name, segments):
    """Arbiter cycles of every frame of the first segment, one decimal line per frame record.

    The testbench compares differences only, so at least two values must differ.
    """
    cycles = [gather_model.simulate(frame.config).cycles for frame in segments[0].frames]
    if len(set(cycles)) < 2:
        raise ValueError(f"{name}: every frame has {cycles[0]} gather cycles, nothing to compare")
    (out_dir / f"{name}.gather.txt").write_text("".join(f"{c}\n" for c in cycles))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(CASES_DIR), help="output folder")
    args = parser.parse_args(argv)
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    images = make_images()
    model.write_frames(out_dir / "frames.hex", images)
    images = model.read_frames(out_dir / "frames.hex")

    for name in TESTS:
        commands = globals()[f"case_{name}"]()
        segments, lines = write_case(out_dir, name, commands, images)
        print(f"{name:18s} {len(commands):6d} commands {segments:4d} segments {lines:6d} words")
    for name, frames in ENGINE_CASES.items():
        count = write_engine_case(out_dir, name, frames, images)
        print(f"{name:18s} {count:6d} frames for the engine")
    return 0


if __name__ == "__main__":
    sys.exit(main())
