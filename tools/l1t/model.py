# ============================================================================
# model.py  Bit-exact decision model from link payloads to lanes
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from .geometry import BAND_ROWS, BANDS, CANDIDATES, CHIPS, COLUMNS, LAYERS, ROWS, UNIT_CHIPS, UNITS
from .tables import CHIPS_PER_LINK, DATA_LINKS, LINKS_PER_LAYER, link_group

UNIT_COLUMNS = COLUMNS // UNITS
UNIT_QUOTA = 2
PLACES = UNITS * UNIT_QUOTA
ROAD_WORDS = 3
LATENCY = 16
EMPTY_ROAD_WORD = 0x3FFF
NO_DECISION = (0x0000, EMPTY_ROAD_WORD, EMPTY_ROAD_WORD, EMPTY_ROAD_WORD)
COLLECTIONS = ("block", "strongest")


# ---------------------------------------------------------------- records
@dataclass
class Candidate:
    place: int
    column: int
    row: int
    first: list
    hits: list

    @property
    def unit(self):
        return self.column // UNIT_COLUMNS

    @property
    def votes(self):
        return sum(1 for layer_hits in self.hits if any(layer_hits))

    @property
    def strength(self):
        return 0 if self.votes < 3 else self.votes - 2

    def hit_positions(self, layer):
        return {(self.first[layer] + i) % CHIPS for i in range(CANDIDATES) if self.hits[layer][i]}


@dataclass
class Decision:
    frame: int
    links_masked: bool
    readout_busy: bool
    rings: np.ndarray
    votes: np.ndarray
    count: np.ndarray
    strength: np.ndarray
    fired: np.ndarray
    peak: np.ndarray
    candidates: list
    overflow: bool
    kept: list
    multiplicity: int = 0
    saturating: int = 0
    road_words: list = field(default_factory=list)

    @property
    def lanes(self):
        lane0 = ((self.multiplicity << 9) | (self.saturating << 7) | (int(self.overflow) << 6)
                 | (int(self.links_masked) << 5) | (int(self.readout_busy) << 4) | (1 << 3)
                 | len(self.road_words))
        words = self.road_words + [EMPTY_ROAD_WORD] * (ROAD_WORDS - len(self.road_words))
        return (lane0, *words)


# ---------------------------------------------------------------- table plan
class Plan:
    """Index arrays that one table set implies, built once per commit."""

    def __init__(self, road_geometry, tables):
        tables.check()
        self.geometry = road_geometry
        self.tables = tables
        self.source = self._ring_sources(tables)
        self.candidate, self.mask = self._candidates(road_geometry, tables)

    @staticmethod
    def _ring_sources(tables):
        placed = np.full((LAYERS, CHIPS), -1, dtype=np.int64)
        for layer in range(LAYERS):
            for position in range(CHIPS):
                logical = LINKS_PER_LAYER * layer + position // CHIPS_PER_LINK
                bit = tables.permutation[logical][position % CHIPS_PER_LINK]
                group = link_group(logical)
                entry = tables.link_map[logical]

                # an entry past the end of its group selects no receiver and reads 0
                if bit < CHIPS_PER_LINK and entry < len(group):
                    receiver = group[entry]
                    placed[layer, position] = receiver * CHIPS_PER_LINK + bit

        source = np.full((LAYERS, CHIPS), -1, dtype=np.int64)
        step = {0: 0, 1: -1, 2: 1}
        for layer in range(LAYERS):
            for position in range(CHIPS):
                entry = tables.ring_address[layer][position]
                if entry in step and not tables.chip_mask[layer][position]:
                    source[layer, position] = placed[layer, (position + step[entry]) % CHIPS]
        return source

    @staticmethod
    def _candidates(road_geometry, tables):
        candidate = np.zeros((LAYERS, ROWS, COLUMNS, CANDIDATES), dtype=np.int64)
        mask = np.zeros((LAYERS, ROWS, COLUMNS, CANDIDATES), dtype=bool)
        for layer in range(LAYERS):
            for row in range(ROWS):
                band = row // BAND_ROWS
                for column in range(COLUMNS):
                    unit, parity = column // UNIT_COLUMNS, column % 2
                    first = (column // 2 + road_geometry.nominal(layer, row, parity)
                             + tables.fine_shift_value(unit, layer, band))
                    bits = tables.window_mask[unit][layer][row][parity]
                    for i in range(CANDIDATES):
                        candidate[layer, row, column, i] = (first + i) % CHIPS
                        mask[layer, row, column, i] = bool((bits >> i) & 1)
        return candidate, mask

    def window(self, rings, unit, layer, band):
        origin = self.origin(unit, layer, band)
        width = self.geometry.window_width[layer]
        return [int(rings[layer, (origin + i) % CHIPS]) for i in range(width)]

    def origin(self, unit, layer, band):
        shift = self.geometry.band_shift[layer][band] + self.tables.fine_shift_value(unit, layer, band)
        return (UNIT_CHIPS * unit + shift) % CHIPS


# ---------------------------------------------------------------- stages
def assemble_rings(plan, payloads, locked):
    bits = np.zeros(DATA_LINKS * CHIPS_PER_LINK + 1, dtype=np.uint8)
    for receiver in range(DATA_LINKS):
        if locked[receiver]:
            word = payloads[receiver]
            for b in range(CHIPS_PER_LINK):
                bits[receiver * CHIPS_PER_LINK + b] = (word >> b) & 1
    # index -1 picks the spare zero bit at the end
    return bits[plan.source]


def road_votes(plan, rings):
    layer_index = np.arange(LAYERS)[:, None, None, None]
    hit = rings[layer_index, plan.candidate].astype(bool) & plan.mask
    return hit.any(axis=3)


def strength_of(count):
    return np.where(count >= 3, count - 2, 0)


def find_peaks(strength, fired):
    rows = np.arange(ROWS)[:, None]
    columns = np.arange(COLUMNS)[None, :]
    beaten = np.zeros((ROWS, COLUMNS), dtype=bool)
    for dk in (-1, 0, 1):
        for dc in (-1, 0, 1):
            if dk == 0 and dc == 0:
                continue
            other_row = rows + dk
            other_column = (columns + dc) % COLUMNS
            inside = (other_row >= 0) & (other_row < ROWS)
            other = strength[np.clip(other_row, 0, ROWS - 1), other_column]
            earlier = (other_row < rows) | ((other_row == rows) & (other_column < columns))
            beaten |= inside & ((other > strength) | ((other == strength) & earlier))
    return fired & ~beaten


def block_order(unit):
    for row_pair in range(ROWS // 2):
        for column_pair in range(UNIT_COLUMNS // 2):
            for row in (2 * row_pair, 2 * row_pair + 1):
                for column in (2 * column_pair, 2 * column_pair + 1):
                    yield row, UNIT_COLUMNS * unit + column


def collect(plan, rings, peak, strength, quota=UNIT_QUOTA, collection="block"):
    if collection not in COLLECTIONS:
        raise ValueError(f"collection {collection!r} is not one of {', '.join(COLLECTIONS)}")

    candidates, overflow = [], False
    for unit in range(UNITS):
        found = [(row, column) for row, column in block_order(unit) if peak[row, column]]

        # Strongest-first is a model-only comparison. The sort is stable, so
        # peaks of equal strength stay in block order.
        if collection == "strongest":
            found.sort(key=lambda road: -int(strength[road]))
        overflow |= len(found) > quota

        for e, (row, column) in enumerate(found[:quota]):
            first = [int(plan.candidate[l, row, column, 0]) for l in range(LAYERS)]
            hits = [[int(rings[l, plan.candidate[l, row, column, i]] and plan.mask[l, row, column, i])
                     for i in range(CANDIDATES)] for l in range(LAYERS)]
            candidates.append(Candidate(quota * unit + e, column, row, first, hits))
    return candidates, overflow


def shared_layers(a, b):
    return sum(1 for l in range(LAYERS) if a.hit_positions(l) & b.hit_positions(l))


def units_compared(a, b):
    return (a.unit - b.unit) % UNITS in (0, 1, UNITS - 1)


def resolve(candidates, sharing):
    ranked = sorted(candidates, key=lambda c: (-c.strength, c.place))
    kept = []
    for candidate in ranked:
        if not any(units_compared(candidate, k) and shared_layers(candidate, k) >= sharing for k in kept):
            kept.append(candidate)
    return kept


# ---------------------------------------------------------------- model
class Model:
    def __init__(self, road_geometry, tables, quota=UNIT_QUOTA, collection="block"):
        if collection not in COLLECTIONS:
            raise ValueError(f"collection {collection!r} is not one of {', '.join(COLLECTIONS)}")
        self.geometry = road_geometry
        self.quota = quota
        self.collection = collection
        self.commits = [(0, Plan(road_geometry, tables))]

    def commit(self, first_frame, tables):
        plan = Plan(self.geometry, tables)
        self.commits = [c for c in self.commits if c[0] != first_frame] + [(first_frame, plan)]
        self.commits.sort(key=lambda c: c[0])

    def plan_for(self, frame):
        active = self.commits[0][1]
        for first_frame, plan in self.commits:
            if first_frame <= frame:
                active = plan
        return active

    def decide(self, frame, payloads, locked=None, readout_busy=False):
        if locked is None:
            locked = [True] * DATA_LINKS
        plan = self.plan_for(frame)

        rings = assemble_rings(plan, payloads, locked)
        votes = road_votes(plan, rings)
        count = votes.sum(axis=0)
        strength = strength_of(count)
        fired = count >= plan.tables.threshold
        peak = find_peaks(strength, fired)

        candidates, overflow = collect(plan, rings, peak, strength, self.quota, self.collection)
        kept = resolve(candidates, plan.tables.sharing)
        kept_places = {c.place for c in kept}

        decision = Decision(
            frame=frame,
            links_masked=not all(locked),
            readout_busy=bool(readout_busy),
            rings=rings,
            votes=votes,
            count=count,
            strength=strength,
            fired=fired,
            peak=peak,
            candidates=candidates,
            overflow=overflow,
            kept=[c.place in kept_places for c in candidates],
        )
        decision.multiplicity = len(kept)
        decision.saturating = min(len(kept), 3)
        decision.road_words = [(c.column << 6) | c.row for c in kept[:ROAD_WORDS]]
        return decision

    def unit_band(self, decision, unit, band):
        plan = self.plan_for(decision.frame)
        rows = range(BAND_ROWS * band, BAND_ROWS * (band + 1))
        columns = range(UNIT_COLUMNS * unit, UNIT_COLUMNS * (unit + 1))
        return {
            "peak": [[bool(decision.peak[k, c]) if k < ROWS else False for c in columns] for k in rows],
            "window": [plan.window(decision.rings, unit, l, band) for l in range(LAYERS)],
            "origin": [plan.origin(unit, l, band) for l in range(LAYERS)],
            "mask": [[[plan.tables.window_mask[unit][l][k][q] if k < ROWS else 0 for q in range(2)]
                      for k in rows] for l in range(LAYERS)],
            "links_masked": decision.links_masked,
        }
