"""Checks of the reference model and the case generator."""

import math
import random
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ace_model as model  # noqa: E402
import gather_model  # noqa: E402
import gen_cases  # noqa: E402
from ace_model import (  # noqa: E402
    ADDR_BIN, ADDR_CENTER_X, ADDR_CENTER_Y, ADDR_DUMP, ADDR_ORDER, ADDR_RADIUS,
    ADDR_T00, RINGS, config_word)


# SCALAR REFERENCE

def scalar_cos(k):
    return math.floor(1024 * math.cos(2 * math.pi * k / 128) + 0.5)


def scalar_sin(k):
    return scalar_cos((k + 96) % 128)


def scalar_ring(image, config, ring):
    """One ring computed point by point with Python integers."""
    radius = config.radius[ring]
    t00, t01, t10, t11 = (model.signed16(t) for t in config.transform)
    samples = []
    for k in range(128):
        x = config.center_x + ((((radius * t00) >> 14) * scalar_cos(k)
                                + ((radius * t01) >> 14) * scalar_sin(k)) >> 10)
        y = config.center_y + ((((radius * t10) >> 14) * scalar_cos(k)
                                + ((radius * t11) >> 14) * scalar_sin(k)) >> 10)
        xi, fx, yi, fy = x >> 8, x % 256, y >> 8, y % 256
        if 0 <= xi <= 126 and 0 <= yi <= 126:
            p = lambda px, py: int(image[py][px])
            h0 = 256 * p(xi, yi) + (p(xi + 1, yi) - p(xi, yi)) * fx
            h1 = 256 * p(xi, yi + 1) + (p(xi + 1, yi + 1) - p(xi, yi + 1)) * fx
            samples.append((256 * h0 + (h1 - h0) * fy) >> 12)
        else:
            samples.append(0)
    total = sum(samples)
    powers = []
    for n in config.order:
        real = sum(s * scalar_cos((n * k) % 128) for k, s in enumerate(samples))
        imag = sum(s * scalar_sin((n * k) % 128) for k, s in enumerate(samples))
        powers.append((real >> 14) ** 2 + (imag >> 14) ** 2)
    return total, powers


def block_for(image, writes, lanes=None):
    block = model.AceBlock(np.asarray([image], dtype=np.uint8), lanes)
    for address, data in writes:
        block.configure(config_word(address, data))
    return block


# ARITHMETIC

def test_tables():
    assert model.COS[0] == 1024 and model.COS[32] == 0 and model.COS[64] == -1024
    assert model.COS[16] == 724 and model.SIN[32] == 1024 and model.SIN[96] == -1024
    assert all(model.SIN[k] == scalar_sin(k) for k in range(128))


def test_constant_frame():
    value = 100
    image = np.full((128, 128), value, dtype=np.uint8)
    writes = [(ADDR_RADIUS + r, 0x0100 * (r + 1)) for r in range(RINGS)]
    writes += [(ADDR_ORDER, 0), (ADDR_ORDER + 1, 1), (ADDR_ORDER + 2, 64)]
    result = block_for(image, writes).frame(0)
    x, y = model.sample_points(result.config)
    assert (model.interpolate(image, x, y) == 16 * value).all()
    for r in range(RINGS):
        assert result.total[r] == 128 * 16 * value
        # order 0 is the DC term, (128 * 16 * value * 1024) >>> 14 = 128 value
        assert result.power[r][0] == (128 * value) ** 2
        assert result.power[r][1] == 0 and result.power[r][2] == 0


def test_single_point():
    # centre (10.5, 20.25) with radius 0, pixel value x + 2y, so s is 51.0 counts
    yy, xx = np.mgrid[0:128, 0:128]
    image = (xx + 2 * yy).astype(np.uint8)
    writes = [(ADDR_CENTER_X, 0x0A80), (ADDR_CENTER_Y, 0x1440)]
    writes += [(ADDR_RADIUS + r, 0) for r in range(RINGS)]
    result = block_for(image, writes).frame(0)
    assert (result.total == 128 * 816).all()


def test_negative_shifts():
    # t00 = -1 LSB with radius 1 LSB gives RT = -1, so X rounds down wherever COS > 0
    config = model.Config()
    config.transform = [0xFFFF, 0, 0, 0]
    config.radius = [1] * RINGS
    x, y = model.sample_points(config)
    assert x[0, 0] == 0x3FFF and x[0, 31] == 0x3FFF
    assert x[0, 32] == 0x4000 and x[0, 33] == 0x4000 and x[0, 64] == 0x4001
    assert (y == 0x4000).all()


def test_outside_points():
    image = np.full((128, 128), 255, dtype=np.uint8)
    config = model.Config()
    config.center_x = 126 * 256 + 255
    config.center_y = 126 * 256
    config.radius = [0] * RINGS
    x, y = model.sample_points(config)
    assert (model.interpolate(image, x, y) == 16 * 255).all()
    config.center_x = 127 * 256
    x, y = model.sample_points(config)
    assert (model.interpolate(image, x, y) == 0).all()
    config.center_x = 0xFFFF
    config.radius = [0xFFFF] * RINGS
    x, y = model.sample_points(config)
    s = model.interpolate(image, x, y)
    inside = model.point_fields(x, y)[4]
    assert (s[~inside] == 0).all()


def test_against_scalar():
    rng = random.Random(5)
    images = gen_cases.make_images()
    for trial in range(6):
        image = images[rng.randrange(len(images))]
        writes = [(ADDR_CENTER_X, rng.randrange(65536)), (ADDR_CENTER_Y, rng.randrange(65536))]
        if trial < 3:
            writes = [(ADDR_CENTER_X, rng.randrange(40 * 256, 88 * 256)),
                      (ADDR_CENTER_Y, rng.randrange(40 * 256, 88 * 256))]
        writes += [(ADDR_T00 + i, rng.randrange(65536)) for i in range(4)]
        writes += [(ADDR_RADIUS + r, rng.randrange(60 * 256)) for r in range(RINGS)]
        writes += [(ADDR_ORDER + j, rng.randrange(128)) for j in range(model.ORDER_LANES)]
        result = block_for(image, writes).frame(0)
        for ring in range(0, RINGS, 5):
            total, powers = scalar_ring(image, result.config, ring)
            assert result.total[ring] == total
            assert [int(p) for p in result.power[ring]] == powers


# CONFIGURATION

def test_config_writes():
    config = model.Config()
    assert config.write(config_word(ADDR_CENTER_X, 0x1234, enable=False)) is None
    assert config.center_x == 0x4000
    config.write(0x5A00_0000 | 0x8000_0000 | (ADDR_BIN << 16) | 0xFFFD)
    assert config.bin == 5
    config.write(config_word(ADDR_ORDER + 1, 0xFFFF))
    assert config.order[1] == 0x7F
    before = config.copy().__dict__
    for address in (0x06, 0x28, 0x39, ADDR_ORDER + model.ORDER_LANES, 0xFF):
        config.write(config_word(address, 0xABCD))
    assert config.__dict__ == before
    assert config.write(config_word(ADDR_DUMP, 0x000E)) == 6


def test_engine_words():
    config = model.Config()
    config.write(config_word(ADDR_RADIUS + 23, 0x1234))
    words = config.engine_words()
    assert len(words) == 30 + model.ORDER_LANES
    assert words[:6] == [0x4000, 0x4000, 0x4000, 0, 0, 0x4000]
    assert words[29] == 0x1234 and words[30:] == [2 * (j + 1) for j in range(model.ORDER_LANES)]
    images = np.zeros((1, 128, 128), dtype=np.uint8)
    (block,) = model.run_stimulus([model.frame_command(0)] * 6 + [model.end_command()], images)
    assert [f.engine for f in block.frames] == [0, 1, 2, 3, 0, 1]


def test_pending_configuration():
    images = np.asarray(gen_cases.make_images()[:2])
    commands = gen_cases.packet([(ADDR_BIN, 4)]) + [model.frame_command(0)]
    commands += gen_cases.packet([(ADDR_BIN, 6), (ADDR_DUMP, 4)]) + [model.frame_command(1)]
    commands += gen_cases.packet([(ADDR_DUMP, 6), (ADDR_DUMP, 6)]) + [model.end_command()]
    (block,) = model.run_stimulus(commands, images)
    headers = [model.decode_header(words[0]) for words in block.records]
    assert [(h["kind"], h["bin"], h["sequence"]) for h in headers] == [
        (1, 4, 0), (2, 4, 1), (1, 6, 2), (2, 6, 3), (2, 6, 4)]
    assert [h["abort"] for h in headers] == [1, 0, 0, 0, 0]
    first, second = block.records[1], block.records[3]
    assert first[-1] == 1 and second[-1] == 1 and block.records[4][-1] == 0
    assert first[1:1 + RINGS] == [int(s) for s in block.frames[0].total]
    assert first[1 + RINGS:1 + 2 * RINGS] == [int(s) ** 2 for s in block.frames[0].total]


# RECORD LAYOUT

def test_ring_layout():
    words = model.ring_record(21, 0x5_4321, [0x7765_4321, 0x1111_2222, 0x3333_4444, 0x7FFF_0001], 4)
    assert words == [0x7765_4321_1505_4321, 0x3333_4444_1111_2222, 0x0000_0000_7FFF_0001]
    for bad in ([1 << 31, 0, 0, 0], [0, -1, 0, 0]):
        try:
            model.ring_record(0, 0, bad, 4)
        except ValueError:
            pass
        else:
            raise AssertionError(f"powers {bad} accepted")
    assert model.ring_record(3, 7, [1, 2, 3], 3) == [(1 << 32) | (3 << 24) | 7, (3 << 32) | 2]
    words = model.ring_record(23, 0x7FFFF, [1, 2, 3, 4, 5], 5)
    assert words == [(1 << 32) | (23 << 24) | 0x7FFFF, (3 << 32) | 2, (5 << 32) | 4]
    assert [model.ring_words_per_record(lanes) for lanes in (3, 4, 5)] == [2, 3, 3]
    assert model.frame_length(4) == 73 and model.DUMP_LENGTH == 50


def test_header_layout():
    word = model.header(2, 50, 0xBEEF, 5, abort=True, repeat=True, length_error=True, lost=70000)
    assert word >> 60 == 2 and (word >> 52) & 0xFF == 50
    assert (word >> 36) & 0xFFFF == 0xBEEF and (word >> 32) & 0xF == 5
    assert (word >> 29) & 7 == 7 and word & 0xFFFF == 0xFFFF
    assert (word >> 16) & 0x1FFF == 0
    assert model.header(1, 73, 0x1_0003, 7) == 0x1490_0037_0000_0000


def test_lanes_from_params():
    text = (model.REPO / "rtl" / "ace_params.vh").read_text()
    assert f"`define ACE_ORDER_LANES {model.ORDER_LANES}" in text
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "params.vh"
        path.write_text("`define ACE_ORDER_LANES 5\n")
        assert model.read_order_lanes(path) == 5
        path.write_text("`define ACE_ORDER_LANES 6\n")
        try:
            model.read_order_lanes(path)
        except ValueError:
            pass
        else:
            raise AssertionError("six lanes accepted")


# GENERATED CASES

def check_case(folder, name, images):
    stim = (folder / f"{name}.stim.hex").read_text().split()
    assert all(len(line) == 16 for line in stim)
    assert int(stim[-1], 16) >> 60 == model.CMD_END
    segments = model.run_stimulus(model.read_stimulus(folder / f"{name}.stim.hex"), images)
    lines = (folder / f"{name}.expect.hex").read_text().split()
    assert lines == model.expect_lines(segments)
    assert all(len(line) == 18 for line in lines)

    values = [int(line, 16) for line in lines]
    separators = [i for i, v in enumerate(values) if v >> 65]
    assert len(separators) == len(segments) and separators[-1] == len(values) - 1
    assert all(values[i] == 1 << 65 for i in separators)

    start = 0
    for end in separators:
        position = start
        sequence = 0
        while position < end:
            fields = model.decode_header(values[position] & model.MASK64)
            assert fields["kind"] in (model.KIND_FRAME, model.KIND_DUMP)
            assert fields["sequence"] == sequence
            assert fields["abort"] == (position == start)
            assert fields["repeat"] == 0 and fields["lost"] == 0
            assert fields["zero35"] == 0 and fields["zero28_16"] == 0
            length = fields["length"]
            lasts = [(values[position + i] >> 64) & 1 for i in range(length)]
            assert lasts == [0] * (length - 1) + [1]
            position += length
            sequence += 1
        assert position == end
        start = end + 1


def test_generated_cases():
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        gen_cases.main(["--out", str(folder)])
        images = model.read_frames(folder / "frames.hex")
        assert len(images) <= 16
        assert (images == np.asarray(gen_cases.make_images())).all()
        for name in gen_cases.TESTS:
            check_case(folder, name, images)

        committed = model.REPO / "tests" / "cases"
        for path in sorted(folder.iterdir()):
            target = committed / path.name
            assert target.exists(), f"{target} is missing"
            assert target.read_bytes() == path.read_bytes(), f"{target} is not reproduced"


def test_command_line():
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "workload.expect.hex"
        cases = model.REPO / "tests" / "cases"
        model.main([str(cases / "workload.stim.hex"), str(cases / "frames.hex"), "-o", str(out)])
        assert out.read_bytes() == (cases / "workload.expect.hex").read_bytes()


def test_other_lane_counts():
    cases = model.REPO / "tests" / "cases"
    images = model.read_frames(cases / "frames.hex")
    commands = model.read_stimulus(cases / "workload.stim.hex")
    blocks = {lanes: model.run_stimulus(commands, images, lanes)[0] for lanes in (3, 4, 5)}
    for lanes, block in blocks.items():
        assert all(len(words) == model.frame_length(lanes) for words in block.records[:-1])
        assert block.records[-1] == blocks[4].records[-1]
    for f3, f4, f5 in zip(blocks[3].frames, blocks[4].frames, blocks[5].frames):
        assert (f3.power == f4.power[:, :3]).all() and (f5.power[:, :4] == f4.power).all()


# GATHER MODEL

def check_grants(config, result):
    """Grant rules that hold whatever the pair order: once each, disjoint, in the window."""
    grants = result.grants
    assert len(grants) == gather_model.SAMPLES
    assert len({(ring, angle) for _, _, ring, angle, _ in grants}) == gather_model.SAMPLES
    masks, _ = gather_model.point_claims(config)
    by_cycle = {}
    for cycle, port, ring, angle, claim in grants:
        assert claim in (0, masks[ring][angle])
        assert (angle >= 64) == bool(port)
        by_cycle.setdefault(cycle, []).append((port, claim))
    for pair in by_cycle.values():
        assert len(pair) in (1, 2)
        if len(pair) == 2:
            assert pair[0][0] != pair[1][0] and not pair[0][1] & pair[1][1]
    for port in (0, 1):
        order = [(ring, angle) for _, p, ring, angle, _ in grants if p == port]
        pending = sorted(order)
        for ring, angle in order:
            window = pending[:gather_model.WINDOW]
            assert (ring, angle) in window and ring == window[0][0]
            pending.remove((ring, angle))
    assert result.cycles == max(by_cycle)


def test_gather_outside():
    # every point outside the frame claims nothing, so both ports are granted every cycle
    config = model.geometry_config(center=(255.0, 255.0), radii=[1.0] * RINGS)
    result = gather_model.simulate(config, keep_grants=True)
    check_grants(config, result)
    assert result.cycles == 1536


def test_gather_one_footprint():
    # one footprint for all points: A alone first, then B one cycle behind on reused words
    config = model.geometry_config(center=(64.5, 64.5), radii=[0.0] * RINGS)
    result = gather_model.simulate(config, keep_grants=True)
    check_grants(config, result)
    assert result.cycles == 1537
    assert result.grants_per_cycle == [0, 2, 1535]
    assert sum(1 for g in result.grants if g[4]) == 2


def test_gather_bank_map():
    # pixel (x, y) in bank {y[0], w[0] xor y[1]}; xi = 7 reaches a second word column
    config = model.geometry_config(center=(7.5, 2.5), radii=[0.0] * RINGS)
    masks, footprints = gather_model.point_claims(config)
    assert masks[0][0] == 0b1111 and footprints[0][0] == (2 << 8) | 1
    config = model.geometry_config(center=(8.5, 1.5), radii=[0.0] * RINGS)
    masks, _ = gather_model.point_claims(config)
    # rows 1 and 2, word column 1: row 1 gives bank {1, 1}, row 2 gives bank {0, 0}
    assert masks[0][0] == (1 << 3) | (1 << 0)


def test_gather_worst_geometry():
    config = model.geometry_config(**gen_cases.WORST_GEOMETRY)
    result = gather_model.simulate(config, keep_grants=True)
    check_grants(config, result)
    assert result.cycles == gen_cases.WORST_CYCLES


def test_gather_named_geometries():
    # register settings whose arbiter cycles were counted on the RTL
    expected = {"column line": 2836, "row line": 2791, "skewed": 2400}
    for geometry in gather_model.NAMED_GEOMETRIES:
        config = gather_model.geometry_config(geometry)
        result = gather_model.simulate(config, keep_grants=True)
        check_grants(config, result)
        assert result.cycles == expected[geometry["name"]]


def test_register_config():
    pixels = model.geometry_config(center=(40.25, 70.5), scale=(1.1, 0.9), angle=30.0,
                                   radii=gather_model.WIDE_RADII)
    registers = model.register_config(
        center_x=pixels.center_x, center_y=pixels.center_y,
        transform=[model.signed16(t) for t in pixels.transform], radius=pixels.radius)
    assert registers.geometry_key() == pixels.geometry_key()


def test_store_occupancy():
    peak, _ = gather_model.store_occupancy()
    assert peak == 24


if __name__ == "__main__":
    failures = 0
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    sys.exit(1 if failures else 0)
