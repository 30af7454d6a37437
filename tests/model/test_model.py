# ============================================================================
# test_model.py  Invariants of the decision model
# ============================================================================

import numpy as np
import pytest

from l1t import dump, events, model, tables, words

UNIT_OF = [column // 20 for column in range(160)]


@pytest.fixture(scope="module")
def decider(road_geometry, defaults):
    return model.Model(road_geometry, defaults)


def payloads_of(chips):
    hits = np.zeros((5, 80), dtype=bool)
    for layer, position in chips:
        hits[layer, position % 80] = True
    return events.payloads(hits)


def random_frames(road_geometry, count, occupancy, seed, tracks=2):
    generator = np.random.default_rng(seed)
    detector = road_geometry.detector
    for _ in range(count):
        hits = events.occupancy(generator, occupancy)
        events.add_tracks(detector, hits, events.mixed_tracks(generator, detector, tracks))
        yield events.payloads(hits)


# ---------------------------------------------------------------- words
def test_word_round_trip_and_groups():
    for payload in range(0, 1 << 14, 7):
        for frame in range(4):
            word = words.encode(payload, frame)
            assert words.decode_frame(word) == frame
            assert word & 0x3FFF == payload
            low = bin(payload & 0x7F).count("1") & 1
            assert (word >> 15) & 1 == ((frame >> 1) & 1) ^ low


# ---------------------------------------------------------------- peaks
def test_block_holds_at_most_one_peak(road_geometry, decider):
    for n, payload in enumerate(random_frames(road_geometry, 40, 0.05, 11, tracks=4)):
        peak = decider.decide(n, payload).peak
        blocks = peak.reshape(17, 2, 80, 2).sum(axis=(1, 3))
        assert blocks.max() <= 1


def test_every_peak_is_fired_and_unbeaten(road_geometry, decider):
    for n, payload in enumerate(random_frames(road_geometry, 20, 0.02, 12)):
        d = decider.decide(n, payload)
        for k, c in zip(*np.nonzero(d.peak)):
            assert d.count[k, c] >= 4
            for dk in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    kk, cc = k + dk, (c + dc) % 160
                    if (dk, dc) == (0, 0) or not 0 <= kk < 34:
                        continue
                    assert d.strength[kk, cc] <= d.strength[k, c]
                    if d.strength[kk, cc] == d.strength[k, c]:
                        assert (kk, cc) > (k, c)


def test_tie_across_the_phi_wrap_goes_to_column_zero():
    strength = np.zeros((34, 160), dtype=np.int64)
    strength[5, 159] = strength[5, 0] = 2
    peak = model.find_peaks(strength, strength >= 2)
    assert peak[5, 0] and not peak[5, 159]


def test_lower_row_wins_a_tie():
    strength = np.zeros((34, 160), dtype=np.int64)
    strength[7, 40] = strength[6, 41] = 3
    peak = model.find_peaks(strength, strength >= 2)
    assert peak[6, 41] and not peak[7, 40]


def test_strength_rotates_with_the_ring(road_geometry, decider):
    for n, payload in enumerate(random_frames(road_geometry, 10, 0.03, 13)):
        hits = np.array([[(payload[6 * l + p // 14] >> (p % 14)) & 1 for p in range(80)] for l in range(5)])
        shifted = events.payloads(np.roll(hits, 7, axis=1).astype(bool))
        a = decider.decide(n, payload).strength
        b = decider.decide(n, shifted).strength
        assert np.array_equal(np.roll(a, 14, axis=1), b)


# ---------------------------------------------------------------- noisy layer
@pytest.mark.parametrize("threshold", [3, 4, 5])
@pytest.mark.parametrize("open_masks", [False, True])
def test_noisy_layer_never_fires(road_geometry, defaults, threshold, open_masks):
    table_set = defaults.copy()
    table_set.threshold = threshold
    if open_masks:
        table_set.window_mask = [[[[7, 7] for _ in range(34)] for _ in range(5)] for _ in range(8)]
    decider = model.Model(road_geometry, table_set)
    generator = np.random.default_rng(threshold)
    for n in range(25):
        layer = n % 5
        hits = events.occupancy(generator, 1.0 if n < 5 else 0.4, layers=[layer])
        d = decider.decide(n, events.payloads(hits))
        assert not d.fired.any()
        assert d.lanes == (0x0008, 0x3FFF, 0x3FFF, 0x3FFF)


# ---------------------------------------------------------------- commit
def test_commit_switches_exactly_at_first_frame(road_geometry, defaults):
    detector = road_geometry.detector
    track = events.Track(100.0, 0.3)
    chips = events.track_chips(detector, track)[:4]
    payload = payloads_of(chips)

    decider = model.Model(road_geometry, defaults)
    strict = defaults.copy()
    strict.threshold = 5
    decider.commit(1000, strict)

    assert decider.decide(999, payload).fired.any()
    assert not decider.decide(1000, payload).fired.any()
    assert not decider.decide(5000, payload).fired.any()
    assert decider.decide(0, payload).fired.any()


# ---------------------------------------------------------------- ring assembly
def test_unlocked_receiver_reads_zero_and_flags(road_geometry, decider):
    payload = [0x3FFF] * 30
    locked = [True] * 30
    locked[9] = False
    d = decider.decide(0, payload, locked)
    assert d.links_masked and (d.lanes[0] >> 5) & 1
    assert not d.rings[1, 42:56].any()
    assert d.rings[1, :42].all() and d.rings[1, 56:].all()


def test_link_map_selects_within_group(road_geometry, defaults):
    table_set = defaults.copy()
    table_set.link_map[25] = 4
    decider = model.Model(road_geometry, table_set)
    payload = [0] * 30
    payload[29] = 1 << 3
    rings = decider.decide(0, payload).rings
    assert rings[4, 14 + 3] and rings[4, 70 + 3]
    assert rings.sum() == 2


def test_link_map_past_its_group_reads_zero(road_geometry, defaults):
    table_set = defaults.copy()
    table_set.link_map[24] = 1
    decider = model.Model(road_geometry, table_set)
    rings = decider.decide(0, [0x3FFF] * 30).rings
    assert not rings[4, :14].any() and rings[4, 14:].all()


def test_permutation_ring_address_and_mask(road_geometry, defaults):
    table_set = defaults.copy()
    table_set.permutation[0][0] = 5
    table_set.permutation[0][1] = 15
    table_set.ring_address[0][20] = 1
    table_set.ring_address[0][25] = 2
    table_set.ring_address[0][40] = 3
    table_set.chip_mask[0][30] = 1
    decider = model.Model(road_geometry, table_set)
    payload = [0] * 30
    payload[0] = (1 << 5) | (1 << 1)
    payload[1] = (1 << 5) | (1 << 12)
    payload[2] = (1 << 2) | (1 << 12)
    rings = decider.decide(0, payload).rings
    assert rings[0, 0] and rings[0, 5] and not rings[0, 1]
    assert rings[0, 20] and rings[0, 19] and not rings[0, 21]
    assert rings[0, 25] and rings[0, 26] and not rings[0, 24]
    assert not rings[0, 40]
    assert not rings[0, 30]
    assert rings.sum() == 6


def test_refused_fine_shift_code(road_geometry, defaults):
    table_set = defaults.copy()
    table_set.fine_shift[0][0][0] = 0b10
    with pytest.raises(tables.TableError):
        model.Model(road_geometry, table_set)


# ---------------------------------------------------------------- resolution
def test_counts_and_lanes_are_consistent(road_geometry, decider):
    for n, payload in enumerate(random_frames(road_geometry, 40, 0.02, 14, tracks=5)):
        d = decider.decide(n, payload)
        lane0 = d.lanes[0]
        multiplicity, saturating = lane0 >> 9, (lane0 >> 7) & 3
        overflow, count = (lane0 >> 6) & 1, lane0 & 7
        assert multiplicity == sum(d.kept) <= 16
        assert saturating == min(multiplicity, 3)
        assert count == min(multiplicity, 3)
        assert (lane0 >> 3) & 1
        per_unit = [sum(1 for c in d.candidates if c.unit == u) for u in range(8)]
        assert max(per_unit) <= 2
        if not overflow:
            assert len(d.candidates) == int(d.peak.sum())
        for word in d.lanes[1 + count:]:
            assert word == 0x3FFF


def test_kept_roads_share_fewer_than_s_layers(road_geometry, decider):
    for n, payload in enumerate(random_frames(road_geometry, 40, 0.05, 15, tracks=6)):
        d = decider.decide(n, payload)
        kept = [c for c, k in zip(d.candidates, d.kept) if k]
        for i, a in enumerate(kept):
            for b in kept[i + 1:]:
                if (a.unit - b.unit) % 8 in (0, 1, 7):
                    shared = sum(1 for l in range(5) if a.hit_positions(l) & b.hit_positions(l))
                    assert shared < 2


def test_road_words_follow_rank_order(road_geometry, decider):
    for n, payload in enumerate(random_frames(road_geometry, 40, 0.02, 16, tracks=6)):
        d = decider.decide(n, payload)
        count = d.lanes[0] & 7
        ranks = []
        for word in d.lanes[1:1 + count]:
            column, row = word >> 6, word & 0x3F
            match = [c for c in d.candidates if (c.column, c.row) == (column, row)]
            assert len(match) == 1
            ranks.append((-match[0].strength, match[0].place))
        assert ranks == sorted(ranks)


# ---------------------------------------------------------------- dump
def test_dump_round_trip(road_geometry, decider):
    payload = next(random_frames(road_geometry, 1, 0.05, 17, tracks=4))
    d = decider.decide(0x1234, payload)
    line = dump.frame_line(0x1234, payload, [True] * 30, d.lanes, d)
    back = dump.parse_line(line)
    assert back["frame"] == 0x1234 and back["links"] == payload
    assert np.array_equal(back["rings"], d.rings)
    assert np.array_equal(back["votes"], d.votes)
    assert np.array_equal(back["strength"], d.strength)
    assert np.array_equal(back["peaks"], d.peak)
    assert tuple(back["lanes"]) == d.lanes
    valid = [r for r in back["candidates"] if r["valid"]]
    assert [(r["column"], r["row"]) for r in valid] == [(c.column, c.row) for c in d.candidates]


def test_frame_line_refuses_places_beyond_sixteen(road_geometry, defaults):
    decider = model.Model(road_geometry, defaults, quota=4)
    for n, payload in enumerate(random_frames(road_geometry, 40, 0.05, 20, tracks=4)):
        d = decider.decide(n, payload)
        if max(c.place for c in d.candidates) >= 16:
            with pytest.raises(ValueError):
                dump.frame_line(n, payload, [True] * 30, d.lanes, d)
            return
    pytest.fail("no frame placed a candidate beyond place 15")


# ---------------------------------------------------------------- collection
def block_index(unit):
    return {road: n for n, road in enumerate(model.block_order(unit))}


def test_collection_visits_blocks_before_rows(decider):
    plan = decider.plan_for(0)
    rings = np.zeros((5, 80), dtype=np.uint8)
    peak = np.zeros((34, 160), dtype=bool)
    peak[0, 45] = peak[1, 42] = True
    peak[30, 41] = peak[0, 60] = True
    strength = np.where(peak, 2, 0)
    candidates, overflow = model.collect(plan, rings, peak, strength)
    assert [(c.column, c.row, c.place) for c in candidates] == [(42, 1, 4), (45, 0, 5), (60, 0, 6)]
    assert overflow


def three_peaks_in_unit_two():
    peak = np.zeros((34, 160), dtype=bool)
    strength = np.zeros((34, 160), dtype=np.int64)
    for row, column, s in ((2, 44, 2), (8, 50, 2), (21, 47, 3)):
        peak[row, column], strength[row, column] = True, s
    return peak, strength


def test_unit_with_three_peaks_keeps_the_first_two_blocks(decider):
    plan = decider.plan_for(0)
    rings = np.zeros((5, 80), dtype=np.uint8)
    peak, strength = three_peaks_in_unit_two()

    candidates, overflow = model.collect(plan, rings, peak, strength)
    assert [(c.column, c.row, c.place) for c in candidates] == [(44, 2, 4), (50, 8, 5)]
    assert overflow

    strength[8, 50] = 3
    candidates, overflow = model.collect(plan, rings, peak, strength)
    assert [(c.column, c.row, c.place) for c in candidates] == [(44, 2, 4), (50, 8, 5)]
    assert overflow

    peak[2, 44] = False
    candidates, overflow = model.collect(plan, rings, peak, strength)
    assert [(c.column, c.row, c.place) for c in candidates] == [(50, 8, 4), (47, 21, 5)]
    assert not overflow


def test_strongest_first_option_keeps_the_two_strongest(decider):
    plan = decider.plan_for(0)
    rings = np.zeros((5, 80), dtype=np.uint8)
    peak, strength = three_peaks_in_unit_two()

    candidates, overflow = model.collect(plan, rings, peak, strength, collection="strongest")
    assert [(c.column, c.row, c.place) for c in candidates] == [(47, 21, 4), (44, 2, 5)]
    assert overflow


def test_unknown_collection_is_refused(road_geometry, defaults, decider):
    with pytest.raises(ValueError):
        model.Model(road_geometry, defaults, collection="strength")
    with pytest.raises(ValueError):
        model.collect(decider.plan_for(0), np.zeros((5, 80), dtype=np.uint8),
                      np.zeros((34, 160), dtype=bool), np.zeros((34, 160), dtype=np.int64), collection="")


def test_collection_takes_the_first_two_blocks_of_every_unit(road_geometry, decider):
    passed_over = 0
    for n, payload in enumerate(random_frames(road_geometry, 60, 0.05, 18, tracks=5)):
        d = decider.decide(n, payload)
        units_over = 0
        for unit in range(8):
            order = block_index(unit)
            peaks = sorted((road for road in order if d.peak[road]), key=lambda road: order[road])
            best = sorted(peaks, key=lambda road: (-int(d.strength[road]), order[road]))
            taken = [c for c in d.candidates if c.unit == unit]
            assert [(c.row, c.column) for c in taken] == peaks[:2]
            assert [c.place for c in taken] == [2 * unit + e for e in range(len(taken))]
            assert all(c.strength == d.strength[c.row, c.column] for c in taken)
            units_over += len(peaks) > 2
            passed_over += best[:2] != peaks[:2]
        assert d.overflow == (units_over > 0)
    assert passed_over > 0


def test_strongest_first_option_ranks_every_unit(road_geometry, defaults):
    decider = model.Model(road_geometry, defaults, collection="strongest")
    reordered = 0
    for n, payload in enumerate(random_frames(road_geometry, 60, 0.05, 18, tracks=5)):
        d = decider.decide(n, payload)
        for unit in range(8):
            order = block_index(unit)
            peaks = sorted((road for road in order if d.peak[road]), key=lambda road: order[road])
            best = sorted(peaks, key=lambda road: (-int(d.strength[road]), order[road]))
            taken = [c for c in d.candidates if c.unit == unit]
            assert [(c.row, c.column) for c in taken] == best[:2]
            reordered += best[:2] != peaks[:2]
    assert reordered > 0


def test_overflow_leaves_saturating_multiplicity(road_geometry, decider):
    detector = road_geometry.detector
    payload = payloads_of(events.track_chips(detector, events.Track(80.0, 0.01)))
    d = decider.decide(0, payload)
    lane0 = d.lanes[0]
    assert d.overflow and (lane0 >> 6) & 1
    assert d.multiplicity == 1 and lane0 >> 9 == 1
    assert (lane0 >> 7) & 3 == 1
    assert lane0 & 7 == 1


def test_overflow_never_forces_a_count_of_three(road_geometry, decider):
    seen = set()
    for tracks in (1, 2):
        for n, payload in enumerate(random_frames(road_geometry, 60, 0.0, 19, tracks=tracks)):
            d = decider.decide(n, payload)
            assert (d.lanes[0] >> 7) & 3 == min(d.multiplicity, 3)
            if d.overflow and d.multiplicity < 3:
                seen.add(d.multiplicity)
    assert seen >= {1, 2}
