#!/usr/bin/env python3
# ============================================================================
# performance.py  Efficiency, fake roads and multiplicity from the model
# ============================================================================

import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from l1t import events, geometry, model, tables

BACKGROUNDS = (0.0, 0.005, 0.01, 0.02, 0.05)
ROW_BACKGROUNDS = (0.0, 0.02, 0.05)
MULTIPLICITY_BACKGROUNDS = (0.0, 0.005, 0.02, 0.05)
TRACK_COUNTS = (1, 2, 3)
NOISY_OCCUPANCY = (0.05, 1.0)


def column_distance(a, b):
    d = (a - b) % geometry.COLUMNS
    return min(d, geometry.COLUMNS - d)


def own_layers(candidate, chips):
    return sum(1 for l, position in chips if position in candidate.hit_positions(l))


def kept_in_rank_order(decision):
    kept = [c for c, k in zip(decision.candidates, decision.kept) if k]
    return sorted(kept, key=lambda c: (-c.strength, c.place))


def percentile(values, q):
    return float(np.percentile(values, q, method="inverted_cdf")) if values else float("nan")


# ---------------------------------------------------------------- tally
class Tally:
    def __init__(self):
        self.frames = self.tracks = self.found = self.fakes = self.overflows = 0
        self.equal = self.below = self.above = 0
        self.row_offsets, self.row_distances, self.column_distances = [], [], []

    def add(self, decision, tracks, detector, layers):
        kept = kept_in_rank_order(decision)
        chips = [events.track_chips(detector, t) for t in tracks]
        self.frames += 1
        self.overflows += int(decision.overflow)

        # found and distance
        for track, track_chips in zip(tracks, chips):
            column, row = events.true_road(detector, track)
            self.tracks += 1
            own = [c for c in kept if own_layers(c, track_chips) >= layers]
            if own:
                self.found += 1
                self.row_offsets.append(own[0].row - row)
                self.row_distances.append(abs(own[0].row - row))
                self.column_distances.append(column_distance(own[0].column, column))

        # fakes and multiplicity
        self.fakes += sum(1 for c in kept if not any(own_layers(c, t) >= layers for t in chips))
        self.equal += decision.multiplicity == len(tracks)
        self.below += decision.multiplicity < len(tracks)
        self.above += decision.multiplicity > len(tracks)

    def efficiency(self):
        return self.found / self.tracks if self.tracks else float("nan")

    def per_frame(self, count):
        return count / self.frames if self.frames else float("nan")

    def distances(self):
        return (np.mean(self.row_distances) if self.row_distances else float("nan"),
                percentile(self.row_distances, 90),
                np.mean(self.column_distances) if self.column_distances else float("nan"),
                percentile(self.column_distances, 90))


def run_frames(decider, generator, detector, frames, probability, track_source):
    tally = Tally()
    layers = decider.plan_for(0).tables.threshold
    for frame in range(frames):
        tracks = track_source(generator)
        hits = events.add_tracks(detector, events.occupancy(generator, probability), tracks)
        tally.add(decider.decide(frame, events.payloads(hits)), tracks, detector, layers)
    return tally


def table(title, header, rows):
    lines = [title, "", "| " + " | ".join(header) + " |", "|" + "|".join("---:" for _ in header) + "|"]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    return "\n".join(lines) + "\n"


def level(probability):
    return f"{100 * probability:g} %"


# ---------------------------------------------------------------- sections
def versus_background(decider, detector, args):
    rows = []
    for index, probability in enumerate(BACKGROUNDS):
        generator = np.random.default_rng([args.seed, index])
        one = run_frames(decider, generator, detector, args.frames, probability,
                         lambda g: [events.random_track(g, detector)])
        empty = run_frames(decider, generator, detector, args.frames, probability, lambda g: [])
        row_mean, row_90, column_mean, column_90 = one.distances()
        rows.append([level(probability), str(one.tracks), str(one.found), f"{one.efficiency():.4f}",
                     f"{one.per_frame(one.fakes):.4f}", f"{empty.per_frame(empty.fakes):.4f}",
                     f"{one.per_frame(one.overflows):.3f}", f"{empty.per_frame(empty.overflows):.4f}",
                     f"{row_mean:.2f}", f"{row_90:.0f}", f"{column_mean:.2f}", f"{column_90:.0f}"])
    return table(f"One track per frame, {args.frames} frames per level, and as many frames without a track.",
                 ["occupancy", "tracks", "found", "efficiency", "fakes/frame", "empty: fakes/frame",
                  "overflow", "empty: overflow", "row distance mean", "row distance p90",
                  "column distance mean", "column distance p90"], rows)


def versus_row(decider, detector, args):
    columns = {}
    for probability in ROW_BACKGROUNDS:
        generator = np.random.default_rng([args.seed, 100 + int(probability * 1000)])
        columns[probability] = [run_frames(decider, generator, detector, args.row_tracks, probability,
                                           lambda g, row=row: [events.random_track(g, detector, row=row)])
                                for row in range(geometry.ROWS)]
    rows = []
    for row in range(geometry.ROWS):
        clean = columns[0.0][row]
        rows.append([str(row)]
                    + [f"{columns[p][row].efficiency():.2f}" for p in ROW_BACKGROUNDS]
                    + [f"{columns[p][row].per_frame(columns[p][row].fakes):.2f}" for p in ROW_BACKGROUNDS]
                    + [f"{clean.per_frame(clean.overflows):.2f}",
                       f"{np.mean(clean.row_offsets):+.1f}" if clean.row_offsets else "-",
                       f"{percentile(clean.row_distances, 90):.0f}" if clean.row_distances else "-"])
    header = (["row"] + [f"efficiency {level(p)}" for p in ROW_BACKGROUNDS]
              + [f"fakes/frame {level(p)}" for p in ROW_BACKGROUNDS]
              + ["overflow 0 %", "row offset mean 0 %", "row distance p90 0 %"])
    return table(f"One track per frame by curvature row, {args.row_tracks} tracks per row and level.", header, rows)


def multiplicity(decider, detector, args):
    rows = []
    for index, probability in enumerate(MULTIPLICITY_BACKGROUNDS):
        for count in TRACK_COUNTS:
            generator = np.random.default_rng([args.seed, 300 + 10 * index + count])
            tally = run_frames(decider, generator, detector, args.multiplicity_frames, probability,
                               lambda g, n=count: [events.random_track(g, detector) for _ in range(n)])
            rows.append([level(probability), str(count), str(tally.frames),
                         f"{tally.per_frame(tally.equal):.3f}", f"{tally.per_frame(tally.below):.3f}",
                         f"{tally.per_frame(tally.above):.3f}", f"{tally.per_frame(tally.overflows):.3f}",
                         f"{tally.efficiency():.3f}"])
    return table(f"Multiplicity against the number of tracks, {args.multiplicity_frames} frames per entry.",
                 ["occupancy", "tracks", "frames", "equal", "below", "above", "overflow", "efficiency"], rows)


def noisy_layer(road_geometry, defaults, args):
    open_masks = [[[[7, 7] for _ in range(geometry.ROWS)] for _ in range(geometry.LAYERS)]
                  for _ in range(geometry.UNITS)]
    settings = [(3, False), (4, False), (5, False), (3, True)]
    rows, total = [], 0
    for index, (threshold, opened) in enumerate(settings):
        table_set = defaults.copy()
        table_set.threshold = threshold
        if opened:
            table_set.window_mask = open_masks
        decider = model.Model(road_geometry, table_set, quota=args.quota, collection=args.collection)
        generator = np.random.default_rng([args.seed, 200 + index])
        fired = peaks = 0
        for frame in range(args.noisy_frames):
            layer = frame % geometry.LAYERS
            hits = events.occupancy(generator, generator.uniform(*NOISY_OCCUPANCY), layers=[layer])
            decision = decider.decide(frame, events.payloads(hits))
            fired += int(decision.fired.sum())
            peaks += int(decision.peak.sum())
        total += fired + peaks
        rows.append([str(threshold), "all open" if opened else "default", str(args.noisy_frames),
                     str(fired), str(peaks)])
    text = table(f"One layer at {level(NOISY_OCCUPANCY[0])} to {level(NOISY_OCCUPANCY[1])} occupancy, "
                 "the other four empty, each layer in turn.",
                 ["threshold", "window masks", "frames", "fired roads", "peaks"], rows)
    return text, total


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Model-only efficiency, fake-road and multiplicity figures.")
    parser.add_argument("--frames", type=int, default=2000, help="frames per background level")
    parser.add_argument("--row-tracks", type=int, default=100, help="tracks per curvature row and level")
    parser.add_argument("--multiplicity-frames", type=int, default=1000, help="frames per level and track count")
    parser.add_argument("--noisy-frames", type=int, default=1000, help="frames per noisy-layer setting")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--threshold", type=int, help="override T of the default tables, for comparison only")
    parser.add_argument("--quota", type=int, default=model.UNIT_QUOTA,
                        help="candidates kept per unit, for comparison only (the RTL keeps 2)")
    parser.add_argument("--collection", choices=model.COLLECTIONS, default="block",
                        help="unit quota order, strongest for comparison only (the RTL takes block order)")
    parser.add_argument("--output", help="write the figures to this file as well")
    args = parser.parse_args()
    if args.quota < 1:
        parser.error("quota must be at least 1")

    started = time.time()
    road_geometry = geometry.road_geometry()
    defaults = tables.default_tables(road_geometry)
    if args.threshold is not None:
        defaults.threshold = args.threshold
        defaults.check()
    detector = road_geometry.detector
    decider = model.Model(road_geometry, defaults, quota=args.quota, collection=args.collection)

    text = ["Generated by tools/performance.py " + " ".join(sys.argv[1:]) + "\n",
            f"seed {args.seed}, default tables (threshold {defaults.threshold}, sharing {defaults.sharing}), "
            f"quota {args.quota} per unit in {args.collection} order; a track is found when a kept candidate "
            f"has its chips in {defaults.threshold} or more layers\n"]
    text.append(versus_background(decider, detector, args))
    text.append(versus_row(decider, detector, args))
    text.append(multiplicity(decider, detector, args))
    noisy_text, noisy_total = noisy_layer(road_geometry, defaults, args)
    text.append(noisy_text)
    text.append(f"Run time {time.time() - started:.0f} s.\n")

    report = "\n".join(text)
    print(report)
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(report)
    if noisy_total:
        print(f"performance: a noisy layer alone gave {noisy_total} fired roads and peaks", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
