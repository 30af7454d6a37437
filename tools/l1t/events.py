# ============================================================================
# events.py  Beam-line tracks and random chip occupancy
# ============================================================================

import math
from dataclasses import dataclass

import numpy as np

from .geometry import CHIPS, COLUMNS, LAYERS, ROWS, UNITS, crossing_phi, position_of
from .tables import CHIPS_PER_LINK, DATA_LINKS, LINKS_PER_LAYER

COLUMN_DEGREES = 360 / COLUMNS
UNIT_DEGREES = 360 / UNITS


@dataclass(frozen=True)
class Track:
    phi0: float
    kappa: float


def true_road(detector, track):
    row_height = float(detector.row_height)
    column = int(math.floor(track.phi0 / COLUMN_DEGREES)) % COLUMNS
    row = int(math.floor((track.kappa - float(detector.kappa_min)) / row_height))
    return column, min(max(row, 0), ROWS - 1)


def track_chips(detector, track):
    return [(l, position_of(detector, l, crossing_phi(detector, l, track.phi0, track.kappa)))
            for l in range(LAYERS)]


def occupancy(generator, probability, layers=range(LAYERS)):
    hits = np.zeros((LAYERS, CHIPS), dtype=bool)
    for l in layers:
        hits[l] = generator.random(CHIPS) < probability
    return hits


def payloads(hits):
    words = [0] * DATA_LINKS
    for l, p in zip(*np.nonzero(hits)):
        words[LINKS_PER_LAYER * l + p // CHIPS_PER_LINK] |= 1 << (p % CHIPS_PER_LINK)
    return words


def add_tracks(detector, hits, tracks):
    for track in tracks:
        for l, p in track_chips(detector, track):
            hits[l, p] = True
    return hits


# ---------------------------------------------------------------- placement
def random_track(generator, detector, row=None, phi0=None):
    low, high = float(detector.kappa_min), float(detector.kappa_max)
    if row is not None:
        step = (high - low) / ROWS
        low, high = low + row * step, low + (row + 1) * step
    kappa = generator.uniform(low, high)
    if phi0 is None:
        phi0 = generator.uniform(0.0, 360.0)
    return Track(phi0 % 360.0, kappa)


def boundary_track(generator, detector):
    unit = int(generator.integers(UNITS))
    return random_track(generator, detector, phi0=unit * UNIT_DEGREES + generator.uniform(-COLUMN_DEGREES, COLUMN_DEGREES))


def wrap_track(generator, detector):
    return random_track(generator, detector, phi0=generator.uniform(-COLUMN_DEGREES, COLUMN_DEGREES))


def extreme_track(generator, detector):
    return random_track(generator, detector, row=int(generator.choice([0, ROWS - 1])))


def close_pair(generator, detector):
    first = random_track(generator, detector)
    separation = generator.uniform(2, 6) * COLUMN_DEGREES * generator.choice([-1, 1])
    second = random_track(generator, detector, phi0=first.phi0 + separation)
    return [first, second]


def mixed_tracks(generator, detector, count):
    kinds = ("random", "boundary", "wrap", "extreme", "pair")
    tracks = []
    while len(tracks) < count:
        kind = kinds[int(generator.integers(len(kinds)))]
        if kind == "random":
            tracks.append(random_track(generator, detector))
        elif kind == "boundary":
            tracks.append(boundary_track(generator, detector))
        elif kind == "wrap":
            tracks.append(wrap_track(generator, detector))
        elif kind == "extreme":
            tracks.append(extreme_track(generator, detector))
        else:
            tracks.extend(close_pair(generator, detector))
    return tracks
