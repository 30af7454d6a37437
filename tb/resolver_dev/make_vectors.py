#!/usr/bin/env python3
# ============================================================================
# make_vectors.py  Resolver bundles and expected slot writes from the model
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))

from l1t import events, geometry, model, tables  # noqa: E402

UNITS = geometry.UNITS
LAYERS = geometry.LAYERS
BANDS = geometry.BANDS
BAND_ROWS = geometry.BAND_ROWS
UNIT_COLUMNS = model.UNIT_COLUMNS
FRAME_MASK = (1 << 32) - 1

# Core cycles from band 0 on the bundle ports to the cycle in which the
# decision registers load and readout busy is sampled.
SAMPLE_CYCLE = 25
WRITE_CYCLE = SAMPLE_CYCLE + 1


# ---------------------------------------------------------------- packing
def pack(fields):
    value = 0
    for width, field in fields:
        if field < 0 or field >= 1 << width:
            raise ValueError(f"field value {field} does not fit {width} bits")
        value = (value << width) | field
    return value


def bits(values, width):
    """Packed array, element 0 at the least significant end."""
    value = 0
    for index, element in enumerate(values):
        value |= int(element) << (index * width)
    return value


class Cycle:
    def __init__(self):
        self.reset = 0
        self.busy = 0
        self.commit_toggle = 0
        self.commit_frame = 0
        self.sharing = 2
        self.valid = 0
        self.frame = 0
        self.band = 0
        self.links_masked = 0
        self.peak = 0
        self.window = 0
        self.origin = 0
        self.mask = 0

    def word(self, window_width):
        return pack([
            (1, self.reset), (1, self.busy), (1, self.commit_toggle), (32, self.commit_frame),
            (3, self.sharing), (UNITS, self.valid), (32, self.frame), (2, self.band),
            (UNITS, self.links_masked),
            (UNITS * BAND_ROWS * UNIT_COLUMNS, self.peak),
            (UNITS * LAYERS * window_width, self.window),
            (UNITS * LAYERS * 7, self.origin),
            (UNITS * LAYERS * BAND_ROWS * 2 * 3, self.mask),
        ])


def band_fields(bundle_per_unit, window_width):
    peak, window, origin, mask, masked = [], [], [], [], 0
    for unit, bundle in enumerate(bundle_per_unit):
        peak.append(bits([bits(row, 1) for row in bundle["peak"]], UNIT_COLUMNS))
        window.append(bits([bits(w, 1) for w in bundle["window"]], window_width))
        origin.append(bits(bundle["origin"], 7))
        mask.append(bits([bits([bits(row, 3) for row in layer], 6) for layer in bundle["mask"]], 6 * BAND_ROWS))
        masked |= int(bundle["links_masked"]) << unit
    return (bits(peak, BAND_ROWS * UNIT_COLUMNS), bits(window, LAYERS * window_width),
            bits(origin, LAYERS * 7), bits(mask, LAYERS * BAND_ROWS * 6), masked)


# ---------------------------------------------------------------- block-order quota
def block_order_collect(plan, rings, peak, strength, quota=model.UNIT_QUOTA):
    """Unit quota taken in block order, the rule the resolver RTL implements."""
    candidates, overflow = [], False
    for unit in range(UNITS):
        taken = 0
        for row, column in model.block_order(unit):
            if not peak[row, column]:
                continue
            if taken == quota:
                overflow = True
                break
            first = [int(plan.candidate[l, row, column, 0]) for l in range(LAYERS)]
            hits = [[int(rings[l, plan.candidate[l, row, column, i]] and plan.mask[l, row, column, i])
                     for i in range(model.CANDIDATES)] for l in range(LAYERS)]
            candidates.append(model.Candidate(quota * unit + taken, column, row, first, hits))
            taken += 1
    return candidates, overflow


# ---------------------------------------------------------------- scenario
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=60, help="frames per segment")
    parser.add_argument("--corrupt", type=int, default=None, metavar="WRITE",
                        help="flip one data bit of this expected write, to show that the check fails")
    parser.add_argument("--block-order", action="store_true",
                        help="replace the model's strongest-first unit quota by the block-order quota")
    arguments = parser.parse_args()

    if arguments.block_order:
        model.collect = block_order_collect

    generator = np.random.default_rng(arguments.seed)
    road_geometry = geometry.road_geometry()
    detector = road_geometry.detector
    window_width = road_geometry.max_window_width
    base = tables.default_tables(road_geometry)

    # Segments: (occupancy, tracks, threshold, sharing from the start of the segment)
    segments = [
        ("single",     0.00, 1, 4),
        ("heavy",      0.40, 0, 3),
        ("tracks",     0.02, 3, 4),
        ("heavy-s3",   0.35, 0, 3),
        ("dense",      0.15, 2, 3),
        ("heavy-s5",   0.45, 0, 3),
        ("after-reset", 0.30, 1, 3),
    ]

    start_frame = 0xFFFFFFE0
    cycles = []
    expected = []
    frame_band0 = {}
    frame_records = []
    commits = []            # (first frame, sharing, cycle of the toggle)
    reset_windows = []      # (first cycle, last cycle) of reset
    frame = start_frame
    model_frames = {}

    def add_idle(count, reset=False):
        for _ in range(count):
            cycle = Cycle()
            cycle.reset = int(reset)
            cycles.append(cycle)

    add_idle(4, reset=True)
    add_idle(3)

    statistics = {"frames": 0, "full": 0, "overflow": 0, "duplicates": 0}

    for index, (name, occupancy, track_count, threshold) in enumerate(segments):
        segment_tables = base.copy()
        segment_tables.threshold = threshold

        # Gap of a length that moves band 0 off the previous three-cycle grid
        add_idle(index + 1)

        if name == "heavy-s3":
            commits.append((frame + 12, 3, len(cycles)))
        if name == "heavy-s5":
            commits.append((frame + 9, 5, len(cycles)))
        if name == "after-reset":
            first = len(cycles)
            add_idle(5, reset=True)
            reset_windows.append((first, len(cycles) - 1))
            add_idle(2)

        for n in range(arguments.frames):
            hits = events.occupancy(generator, occupancy)
            if track_count:
                events.add_tracks(detector, hits, events.mixed_tracks(generator, detector, track_count))
            payloads = events.payloads(hits)
            locked = [True] * 30
            if n % 7 == 3:
                locked[int(generator.integers(30))] = False

            # Partial frame: bands 0 and 1 only, never written
            partial = name == "dense" and n == 5

            model_frames[frame] = (segment_tables, payloads, locked, len(cycles), partial)
            band0 = len(cycles)
            for band in range(BANDS):
                cycle = Cycle()
                cycle.frame = frame & FRAME_MASK
                cycle.band = band
                cycle.valid = 0 if (partial and band == 2) else (1 << UNITS) - 1
                cycles.append(cycle)
            frame_band0[frame] = band0
            frame += 1
            if n == arguments.frames // 2 and name == "tracks":
                add_idle(1)

    add_idle(40)

    # Control-side signals per cycle
    busy_pattern = lambda c: (c // 37) % 2
    for position, cycle in enumerate(cycles):
        cycle.busy = busy_pattern(position)
    toggle_level = 0
    request_sharing = 2
    commit_frame = 0
    pending = sorted(commits, key=lambda c: c[2])
    for position, cycle in enumerate(cycles):
        for first_frame, sharing, at in pending:
            if at == position:
                toggle_level ^= 1
                request_sharing = sharing
                commit_frame = first_frame & FRAME_MASK
        cycle.commit_toggle = toggle_level
        cycle.sharing = request_sharing
        cycle.commit_frame = commit_frame

    # Decisions
    for frame, (segment_tables, payloads, locked, band0, partial) in sorted(model_frames.items()):
        sharing = 2
        for first_frame, value, at in commits:
            if frame >= first_frame:
                sharing = value
        frame_tables = segment_tables.copy()
        frame_tables.sharing = sharing
        reference = model.Model(road_geometry, frame_tables)
        busy = cycles[band0 + SAMPLE_CYCLE].busy
        decision = reference.decide(frame, payloads, locked, readout_busy=bool(busy))

        for band in range(BANDS):
            bundles = [reference.unit_band(decision, unit, band) for unit in range(UNITS)]
            peak, window, origin, mask, masked = band_fields(bundles, window_width)
            cycle = cycles[band0 + band]
            cycle.peak, cycle.window, cycle.origin, cycle.mask = peak, window, origin, mask
            cycle.links_masked = masked

        lost = partial or any(first <= band0 + WRITE_CYCLE and last >= band0 for first, last in reset_windows)
        if lost:
            continue
        statistics["frames"] += 1
        statistics["full"] += len(decision.candidates) == model.PLACES
        statistics["overflow"] += decision.overflow
        statistics["duplicates"] += decision.kept.count(False)
        lanes = decision.lanes
        data = lanes[0] | (lanes[1] << 14) | (lanes[2] << 28) | (lanes[3] << 42)
        tag = (frame + model.LATENCY) & FRAME_MASK
        expected.append(pack([(32, tag), (3, frame & 7), (56, data), (32, band0 + WRITE_CYCLE)]))

    if arguments.corrupt is not None:
        expected[arguments.corrupt] ^= 1 << 32

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "stimulus.hex").write_text("".join(f"{c.word(window_width):x}\n" for c in cycles))
    (out / "expected.hex").write_text("".join(f"{e:x}\n" for e in expected))
    (out / "counts.hex").write_text(f"{len(cycles):x}\n{len(expected):x}\n")
    print(f"{len(cycles)} cycles, {statistics['frames']} decisions, {statistics['full']} with 16 candidates, "
          f"{statistics['overflow']} with overflow, {statistics['duplicates']} candidates removed as duplicates")


if __name__ == "__main__":
    main()
