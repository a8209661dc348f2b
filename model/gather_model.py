#!/usr/bin/env python3
"""Cycle model of the bank arbitration in one engine's gather.

The geometry sweep is run with python3 model/gather_model.py --sweep.
"""

import argparse
import itertools
import math
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ace_model as model  # noqa: E402
from ace_model import ANGLES, RINGS  # noqa: E402

SAMPLES = RINGS * ANGLES
HALF = ANGLES // 2
WINDOW = 4
BUDGET = 3 * model.BEATS
MIN_RATE = 1.1
PIPELINE_LATENCY = 9

# pairs (a, b) of window entries in the order a + b, then a
PAIR_ORDER = sorted(itertools.product(range(WINDOW), repeat=2), key=lambda p: (p[0] + p[1], p[0]))


# BANK CLAIMS

def point_claims(config):
    """Bank mask and footprint of every point, lists indexed [ring][angle].

    The footprint is -1 outside the frame, where a point reads nothing.
    """
    x, y = model.sample_points(config)
    xi, yi, _, _, inside = model.point_fields(x, y)
    column = xi >> 3
    wide = (xi & 7) == 7
    mask = np.zeros(x.shape, dtype=np.int64)
    for row in (yi, yi + 1):
        parity = row & 1
        swap = (row >> 1) & 1
        mask |= 1 << ((parity << 1) | ((column & 1) ^ swap))
        mask |= np.where(wide, 1 << ((parity << 1) | (((column + 1) & 1) ^ swap)), 0)
    footprint = (yi << 8) | (column << 1) | wide.astype(np.int64)
    mask = np.where(inside, mask, 0)
    footprint = np.where(inside, footprint, -1)
    return mask.tolist(), footprint.tolist()


# ARBITER

class GatherResult:
    def __init__(self, cycles, grants_per_cycle, ring_last, combine_slack, combine_waits,
                 grants):
        self.cycles = cycles
        self.grants = grants
        self.rate = SAMPLES / cycles
        self.grants_per_cycle = grants_per_cycle
        self.ring_last = ring_last
        self.combine_slack = combine_slack
        self.combine_waits = combine_waits


def simulate(config, ring_bubble=False, leave_latency=None, keep_grants=False):
    """Gather cycles of one frame, from the first cycle with a coordinate to the last grant.

    A coordinate is always ready (one per port per cycle) and the output never
    stalls. With ring_bubble, a window that empties of ring r in cycle c takes
    ring r + 1's first coordinate during c + 1 instead of at the end of c.
    leave_latency is the number of cycles from a ring's later last grant to the
    moment it leaves the combine register. With keep_grants, every grant is
    kept as (cycle, port, ring, angle, claimed banks).
    """
    masks, footprints = point_claims(config)
    if leave_latency is None:
        leave_latency = PIPELINE_LATENCY + model.ring_words_per_record(config.lanes)

    windows = [[], []]            # entries (ring, angle), oldest first
    next_ring = [0, 0]            # ring of the next coordinate to take
    next_index = [0, 0]           # 0 to 63 within the port's half
    last_footprint = [-2, -2]     # most recent grant that read the banks
    emptied = [True, True]        # window was already empty before this cycle
    ring_last = [[-1, -1] for _ in range(RINGS)]
    ring_grants = [0] * RINGS
    alone_last = 1                # so that A is the first port granted alone
    granted = 0
    cycle = 0
    last_grant = 0
    histogram = [0, 0, 0]
    combine_slack = None
    combine_waits = 0
    grants = [] if keep_grants else None

    def take(port, cycle):
        nonlocal combine_slack, combine_waits
        ring = next_ring[port]
        if ring >= RINGS:
            return
        window = windows[port]
        if next_index[port] == 0:
            if window:
                return
            if ring_bubble and not emptied[port]:
                emptied[port] = True
                return
            # the ring before the one just finished must have left the combine register
            if ring >= 2:
                if ring_grants[ring - 2] < ANGLES:
                    combine_waits += 1
                    return
                slack = cycle - max(ring_last[ring - 2]) - leave_latency
                combine_slack = slack if combine_slack is None else min(combine_slack, slack)
                if slack < 0:
                    combine_waits += 1
                    return
        elif len(window) >= WINDOW:
            return
        window.append((ring, port * HALF + next_index[port]))
        next_index[port] += 1
        if next_index[port] == HALF:
            next_index[port] = 0
            next_ring[port] += 1

    take(0, 0)
    take(1, 0)
    while granted < SAMPLES:
        cycle += 1
        claims = []
        for port in (0, 1):
            row = []
            for ring, angle in windows[port]:
                footprint = footprints[ring][angle]
                if footprint < 0 or footprint == last_footprint[port]:
                    row.append(0)
                else:
                    row.append(masks[ring][angle])
            claims.append(row)

        chosen = None
        count_a, count_b = len(claims[0]), len(claims[1])
        if count_a and count_b:
            for a, b in PAIR_ORDER:
                if a < count_a and b < count_b and not claims[0][a] & claims[1][b]:
                    chosen = [(0, a), (1, b)]
                    break
            if chosen is None:
                port = 1 - alone_last
                chosen = [(port, 0)]
        elif count_a:
            chosen = [(0, 0)]
        elif count_b:
            chosen = [(1, 0)]
        else:
            chosen = []
        if len(chosen) == 1:
            alone_last = chosen[0][0]

        for port, slot in chosen:
            ring, angle = windows[port].pop(slot)
            if claims[port][slot]:
                last_footprint[port] = footprints[ring][angle]
            ring_last[ring][port] = cycle
            ring_grants[ring] += 1
            if keep_grants:
                grants.append((cycle, port, ring, angle, claims[port][slot]))
        if chosen:
            last_grant = cycle
            granted += len(chosen)
        histogram[len(chosen)] += 1

        for port in (0, 1):
            if not windows[port] and next_index[port] == 0:
                if any(p == port for p, _ in chosen):
                    emptied[port] = False
            take(port, cycle)

        if cycle > 20 * SAMPLES:
            raise RuntimeError("gather does not finish")
    return GatherResult(last_grant, histogram, ring_last, combine_slack, combine_waits, grants)


# SWEEP

def grid_centers(stride=1):
    steps = [i * 0.25 for i in range(-16, 17)][::stride]
    return [(64.0 + dx, 64.0 + dy) for dy in steps for dx in steps]


SMALL_RADII = [1.0 + 0.5 * r for r in range(RINGS)]
WIDE_RADII = [2.5 + 2.5 * r for r in range(RINGS)]
ELLIPSE_ANGLES = [0.0, 22.5, 45.0, 67.5, 90.0]
EQUAL_CENTERS = [(64.0, 64.0), (68.0, 64.0), (64.5, 64.0), (64.0, 64.5), (64.5, 64.5),
                 (63.5, 63.75), (67.75, 64.25), (64.125, 63.875), (60.0, 68.0),
                 (64.3, 63.6)]
EQUAL_RADII = [0.25 * i for i in range(1, 241)]


def sweep_sets(stride=1):
    centers = grid_centers(stride)
    sets = {}
    sets["a small rings"] = [dict(center=c, radii=SMALL_RADII) for c in centers]
    sets["b wide rings"] = [dict(center=c, radii=WIDE_RADII) for c in centers]
    ellipses = []
    for angle in ELLIPSE_ANGLES:
        for radii in (SMALL_RADII, WIDE_RADII):
            ellipses += [dict(center=c, scale=(1.08, 0.92), angle=angle, radii=radii)
                         for c in centers]
    sets["c ellipses 8%"] = ellipses
    equal_centers = EQUAL_CENTERS + [c for c in grid_centers(4) if c not in EQUAL_CENTERS]
    sets["d equal radii"] = [dict(center=c, radii=[r] * RINGS)
                             for c in equal_centers for r in EQUAL_RADII]
    sets["e degenerate"] = degenerate_geometries()
    sets["f skewed"] = skewed_geometries()
    sets["g named"] = NAMED_GEOMETRIES
    return sets


# DEGENERATE AND SKEWED MAPS

# Raw register values. A centre x of 0x0700 to 0x07FF puts the line at xi = 7,
# where a point reads word columns 0 and 1 of both rows and claims all four banks.
DEGENERATE_CENTER_X = [0x06C0, 0x06FF, 0x0700, 0x0740, 0x0780, 0x07C0, 0x07FF, 0x0800,
                       0x0840, 0x3F80]
DEGENERATE_CENTER_Y = [0x3E00 + 0x20 * i for i in range(33)]
DEGENERATE_X_ROWS = [(0, 0), (0x0028, 0), (0, 0x0028)]
DEGENERATE_Y_ROWS = [(round(0x4000 * math.cos(math.radians(a))),
                      round(0x4000 * math.sin(math.radians(a))))
                     for a in (0.0, 22.5, 45.0, 67.5, 90.0)]
DEGENERATE_RADII = [[0x3F00 - 13 * r for r in range(RINGS)],
                    [0x3E00 - 13 * r for r in range(RINGS)],
                    [0x3C00 - 13 * r for r in range(RINGS)],
                    [0x3E00 - 0x40 * r for r in range(RINGS)],
                    [0x3000] * RINGS,
                    [0x0280 * (r + 1) for r in range(RINGS)]]

SKEW_SEED = 20250311
SKEW_RUNS = 12000

NAMED_GEOMETRIES = [
    dict(name="column line", registers=dict(
        center_x=0x0780, center_y=0x3FC8, transform=[0x0028, 0, 0x4000, 0],
        radius=[0x3E00 - 13 * r for r in range(RINGS)])),
    dict(name="row line", registers=dict(
        center_x=0x0780, center_y=0x4000, transform=[0x0028, 0, 0, 0x4000],
        radius=[0x3C00 - 13 * r for r in range(RINGS)])),
    dict(name="skewed", registers=dict(
        center_x=0x2856, center_y=0x4533, transform=[13101, 2925, -13947, 9604],
        radius=[0x2883] * RINGS)),
]


def degenerate_geometries():
    geometries = []
    for radius in DEGENERATE_RADII:
        for x_row in DEGENERATE_X_ROWS:
            for y_row in DEGENERATE_Y_ROWS:
                for center_y in DEGENERATE_CENTER_Y:
                    for center_x in DEGENERATE_CENTER_X:
                        registers = dict(center_x=center_x, center_y=center_y,
                                         transform=list(x_row + y_row), radius=radius)
                        geometries.append(dict(registers=registers))
    return geometries


def skewed_geometries(runs=SKEW_RUNS, seed=SKEW_SEED):
    """Random transforms, every third one a shear, with radii scaled to the frame."""
    rng = np.random.default_rng(seed)
    geometries = []
    for i in range(runs):
        if i % 3 == 2:
            t00, t11 = (int(v) for v in rng.integers(0x2000, 0x6000, 2) * rng.choice([-1, 1], 2))
            shear = int(rng.integers(-0x8000, 0x8000))
            transform = [t00, shear, 0, t11] if rng.integers(2) else [t00, 0, shear, t11]
        else:
            transform = [int(v) for v in rng.integers(-0x8000, 0x8000, 4)]
        center = rng.uniform(16.0, 112.0, 2)
        reach = rng.uniform(8.0, 64.0)
        gain = max(math.hypot(transform[0], transform[1]),
                   math.hypot(transform[2], transform[3])) / 0x4000
        largest = min(reach / max(gain, 1e-3), 0xFFFF / 256)
        kind = int(rng.integers(3))
        if kind == 0:
            radii = [largest] * RINGS
        elif kind == 1:
            radii = [largest * (r + 1) / RINGS for r in range(RINGS)]
        else:
            radii = [largest * (1 - 0.004 * r) for r in range(RINGS)]
        registers = dict(center_x=int(round(center[0] * 256)), center_y=int(round(center[1] * 256)),
                         transform=transform, radius=[int(r * 256) for r in radii])
        geometries.append(dict(registers=registers))
    return geometries


def geometry_config(geometry):
    if "registers" in geometry:
        return model.register_config(**geometry["registers"])
    return model.geometry_config(**geometry)


def run_geometry(args):
    geometry, ring_bubble = args
    result = simulate(geometry_config(geometry), ring_bubble=ring_bubble)
    return result.cycles, result.combine_slack, result.combine_waits


def describe_radii(radius):
    if len(set(radius)) == 1:
        return f"24 radii of 0x{radius[0]:04X}"
    step = radius[1] - radius[0]
    if all(b - a == step for a, b in zip(radius, radius[1:])):
        start = radius[0]
        if step < 0:
            return f"radius[r] 0x{start:04X} - {-step} r"
        if start == step:
            return f"radius[r] 0x{step:04X} (r + 1)"
        return f"radius[r] 0x{start:04X} + {step} r"
    return f"radii 0x{radius[0]:04X} to 0x{radius[-1]:04X}"


def describe_registers(registers):
    center_x, center_y = registers["center_x"], registers["center_y"]
    transform = " ".join(str(model.signed16(t)) for t in registers["transform"])
    return (f"centre 0x{center_x:04X} 0x{center_y:04X} ({center_x / 256:g}, {center_y / 256:g} px), "
            f"t00 t01 t10 t11 {transform}, {describe_radii(registers['radius'])}")


def describe(geometry):
    if "registers" in geometry:
        text = describe_registers(geometry["registers"])
        if "name" in geometry:
            text = f"{geometry['name']}: {text}"
        return text
    text = f"centre ({geometry['center'][0]:g}, {geometry['center'][1]:g})"
    scale = geometry.get("scale", (1.0, 1.0))
    if tuple(scale) != (1.0, 1.0):
        text += f", t00/t11 {scale[0]:g}/{scale[1]:g} rotated {geometry.get('angle', 0.0):g} deg"
    radii = geometry["radii"]
    if len(set(radii)) == 1:
        text += f", 24 radii of {radii[0]:g} px"
    else:
        text += f", radii {radii[0]:g} to {radii[-1]:g} px"
    return text


def sweep(stride, jobs, ring_bubble):
    sets = sweep_sets(stride)
    rows = []
    overall = None
    named = []
    started = time.time()
    with Pool(jobs) as pool:
        for name, geometries in sets.items():
            set_started = time.time()
            results = pool.map(run_geometry, [(g, ring_bubble) for g in geometries], chunksize=8)
            cycles = [r[0] for r in results]
            slack = min(r[1] for r in results if r[1] is not None)
            waits = sum(r[2] for r in results)
            worst = int(np.argmax(cycles))
            below = sum(1 for c in cycles if SAMPLES / c < MIN_RATE)
            rows.append((name, len(geometries), SAMPLES / max(cycles), max(cycles),
                         SAMPLES / float(np.median(cycles)), below, slack, waits,
                         describe(geometries[worst]), time.time() - set_started))
            if overall is None or max(cycles) > overall[0]:
                overall = (max(cycles), name, geometries[worst])
            if name == "g named":
                named = list(zip(geometries, cycles))
    elapsed = time.time() - started

    print(f"stride {stride}, ring bubble {'on' if ring_bubble else 'off'}, {jobs} jobs")
    print(f"{'set':16s} {'runs':>5s} {'worst':>6s} {'cycles':>6s} {'median':>6s} "
          f"{'<1.1':>5s} {'slack':>5s} {'waits':>5s} {'time s':>6s}  worst geometry")
    for name, runs, worst_rate, worst_cycles, median, below, slack, waits, text, seconds in rows:
        print(f"{name:16s} {runs:5d} {worst_rate:6.3f} {worst_cycles:6d} {median:6.3f} "
              f"{below:5d} {slack:5d} {waits:5d} {seconds:6.1f}  {text}")
    for geometry, cycles in named:
        print(f"{geometry['name']}: {SAMPLES / cycles:.3f} samples per cycle, {cycles} cycles")
    cycles, name, geometry = overall
    print(f"overall worst: {SAMPLES / cycles:.3f} samples per cycle, {cycles} cycles, "
          f"set {name}, {describe(geometry)}")
    runs = sum(row[1] for row in rows)
    below = sum(row[5] for row in rows)
    print(f"{below} of {runs} geometries below {MIN_RATE} samples per cycle")
    print(f"sweep time {elapsed:.1f} s")
    return below


# REORDER STORE

def store_occupancy(frames=40, gather=BUDGET, interval=model.BEATS, engines=model.ENGINES,
                    words_per_ring=None, first_at_start=False):
    """Peak ring records waiting in the reorder store, with unbounded space.

    Frame k's last beat is at cycle interval * (k + 1), its gather starts then
    and its ring records finish evenly over the gather. The merger takes one
    word a cycle, a header and then the rings, strictly in frame order. A
    record of the frame being merged bypasses the store, and records stored
    before their frame's turn leave it as the merger takes them.
    """
    if words_per_ring is None:
        words_per_ring = model.ring_words_per_record(model.ORDER_LANES)
    step = gather // RINGS
    offset = 0 if first_at_start else step
    ready = [[interval * (k + 1) + offset + step * r for r in range(RINGS)]
             for k in range(frames)]

    merging = 0
    ring = -1                     # -1 while the header is written
    switched = 0                  # cycle at which the merger turned to this frame
    busy_until = 0
    peak = 0
    peak_cycle = 0
    for cycle in range(ready[-1][-1] + 10):
        if merging < frames and cycle >= busy_until:
            if ring < 0:
                busy_until = cycle + 1
                ring = 0
            elif ready[merging][ring] <= cycle:
                busy_until = cycle + words_per_ring
                ring += 1
                if ring == RINGS:
                    merging += 1
                    ring = -1
                    switched = cycle + words_per_ring

        waiting = 0
        if merging < frames:
            waiting += sum(1 for t in ready[merging][max(ring, 0):] if t < switched)
        for k in range(merging + 1, min(frames, merging + engines)):
            waiting += sum(1 for t in ready[k] if t <= cycle)
        if waiting > peak:
            peak, peak_cycle = waiting, cycle
    return peak, peak_cycle


def report_store():
    for first_at_start in (False, True):
        peak, cycle = store_occupancy(first_at_start=first_at_start)
        where = "at the gather start + 128 r" if first_at_start else "at the gather start + 128 (r + 1)"
        print(f"records finishing {where}: peak {peak} ring records waiting (cycle {cycle})")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sweep", action="store_true", help="run the geometry sweep")
    parser.add_argument("--stride", type=int, default=1, help="subsample the centre grid")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--ring-bubble", action="store_true",
                        help="one idle cycle per port at every ring change")
    parser.add_argument("--store", action="store_true", help="reorder store occupancy")
    parser.add_argument("--center", type=float, nargs=2, default=(64.0, 64.0))
    parser.add_argument("--scale", type=float, nargs=2, default=(1.0, 1.0))
    parser.add_argument("--angle", type=float, default=0.0)
    parser.add_argument("--radius", type=float, nargs="+", help="one radius or all 24")
    parser.add_argument("--registers", type=lambda v: int(v, 0), nargs=6,
                        metavar=("CENTER_X", "CENTER_Y", "T00", "T01", "T10", "T11"),
                        help="raw register values instead of the geometry in pixels")
    parser.add_argument("--radius-registers", type=lambda v: int(v, 0), nargs="+",
                        help="one raw radius register or all 24, with --registers")
    args = parser.parse_args(argv)

    if args.sweep:
        below = sweep(args.stride, args.jobs, args.ring_bubble)
        report_store()
        return 1 if below else 0
    if args.store:
        report_store()
        return 0

    if args.registers:
        radii = args.radius_registers or [0x0200 * (r + 1) for r in range(RINGS)]
    else:
        radii = args.radius or SMALL_RADII
    if len(radii) == 1:
        radii = radii * RINGS
    if len(radii) != RINGS:
        parser.error("give one radius or 24")
    if args.registers:
        center_x, center_y, *transform = args.registers
        geometry = dict(registers=dict(center_x=center_x, center_y=center_y,
                                       transform=transform, radius=radii))
    else:
        geometry = dict(center=tuple(args.center), scale=tuple(args.scale), angle=args.angle,
                        radii=radii)
    try:
        config = geometry_config(geometry)
    except ValueError as error:
        parser.error(str(error))
    result = simulate(config, ring_bubble=args.ring_bubble)
    print(f"{describe(geometry)}: {result.cycles} cycles, {result.rate:.3f} samples per cycle, "
          f"cycles with 0/1/2 grants {result.grants_per_cycle}, "
          f"combine slack {result.combine_slack}, waits {result.combine_waits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
