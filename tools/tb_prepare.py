#!/usr/bin/env python3
# ============================================================================
# tb_prepare.py  Link stimulus and model expectations for one scenario
# ============================================================================

import argparse
import itertools
import json
import sys
import tomllib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from l1t import events, geometry, model, tables, words  # noqa: E402
from tb_registers import REGISTERS, WINDOWS, RegisterError  # noqa: E402

FRAME_PS = 16 * 1.0e6 / 508.0
BIT_PS = 1.0e6 / 508.0
DATA_LANES = 30
INPUT_LANES = 32
LATENCY = 16
MAX_FRAMES = 524288
ACTION_NUMBERS = 8

# ---------------------------------------------------------------- checker codes
STRICT = 0
NODEC_REQUIRED = 1
NODEC_ALLOWED = 2
MASK_ALLOWED = 3
MASK_REQUIRED = 4
MASK_EXCUSED = 5
ANY = 6
NODEC_OR_MASK = 7
UNCHECKED = 15
FRAME_JUMP = 16
TIMING_FREE = 32
NO_CORRUPT_EXCUSE = 64

MODES = {"normal": 0, "noise": 1, "stuck_low": 2, "stuck_high": 3, "one_in_four": 4}
DOMAINS = {"capture_left": 0, "capture_right": 1, "core": 2, "control": 3, "ethernet": 4}
REFERENCE_STATES = {"run": 0, "stop_low": 1, "stop_high": 2}

# Request frames that the register link must drop
FRAME_FAULTS = {"fcs": 1, "ip_checksum": 2, "port": 3, "receive_error": 4, "short": 5}

# Events inside the device that a reset can be timed against
PROBES = {"select_copy": 1, "mapper_flip": 2}
PROBE_WINDOW_FRAMES = 64

# Register access kinds of a reset's first-cycle access
ACCESS_READ = 1
ACCESS_WRITE = 2
ACCESS_WRITE_RETRY = 3

# Loss detection bound in frames: 4 errors in 8 words, or 2 frames quiet.
DETECTION_FRAMES = 8
RETRAIN_FRAMES = 1000
REFERENCE_DETECTION_FRAMES = 16
REFERENCE_RETURN_FRAMES = 1024
# A window after a reference return is sent as first * 2^20 + last.
WINDOW_SHIFT = 20
# The capture cycles by which the board may come back from the standby
# clock are sent as (least + 128) * 256 + (most + 128).
CYCLES_BIAS = 128
# The standby clock takes over when the loss is declared, 2 to 13 frames
# after the stop, and hands back up to 8 frames after the return is declared.
STANDBY_FROM_FRAMES = (2, 13)
STANDBY_TO_FRAMES = 8
# Slot read of frame n happens in core frame n + 3.
SLOT_READ = 3
# The decision of frame n is in its output slot by the end of core frame
# n + L - 3, at most 4/3 frames after board frame n + L - 3 begins. Board
# frame m begins no later than its output word starts at the pins, 2.23
# frames after the first bit of timing word m, taken here as 2.25.
SLOT_WRITTEN_FRAMES = LATENCY - 3 + 4.0 / 3.0 + 2.25
# Control cycles from a write request to its reply. A register table turns
# its whole shift chain once per write, and a SELECT write reads, modifies
# and writes one word of the select RAM. Writes ahead of a commit are given
# that time each, at two control cycles a frame.
WRITE_CYCLES = {"select": 23, "fine_shift": 126, "link_map": 36, "permutation": 426,
                "ring_address": 406, "chip_mask": 406}

# Register requests enter at the RGMII pins, one at a time. A request and
# its reply are 84 byte times each on the wire, and with the crossings a
# control word access takes about 42 frames. An aimed request (a commit)
# leaves about 24 frames before the control cycle it is aimed at. A reset
# with a first-cycle access stays asserted until the datagram has reached
# the sequencer, about 0.8 us after the reset began.
PIN_ACCESS_FRAMES = 48
SESSION_OPEN_FRAMES = 300
AIM_LEAD_FRAMES = 28
FIRST_CYCLE_HOLD_NS = (700, 950)
# Clock and latency status is read back after every reset, once the domain
# has settled: the capture-left reset retrains the timing receiver.
STATUS_SETTLE_FRAMES = {"capture_left": DETECTION_FRAMES + RETRAIN_FRAMES + 24, "capture_right": 60,
                        "core": 60, "control": 60, "ethernet": 60}

# Band word layout of the select RAM: bit (l 12 + kr) 2 + q, 18 bits per EBR.
SELECT_EBRS = 7
SELECT_EBR_BITS = 18
BAND_ROWS = 12


class ScenarioError(Exception):
    pass


# ---------------------------------------------------------------- lanes and rules
def lane_list(value):
    if value == "data":
        return list(range(DATA_LANES))
    if value == "left":
        return list(tables.LEFT_LINKS)
    if value == "right":
        return [n for n in range(DATA_LANES) if n not in tables.LEFT_LINKS]
    if isinstance(value, int):
        return [value]
    return [int(v) for v in value]


def frame_span(value):
    """A frame number, or an inclusive [first, last] range."""
    if isinstance(value, int):
        return [value]
    if len(value) != 2:
        raise ScenarioError(f"frame range {value} must name a first and a last frame")
    return list(range(int(value[0]), int(value[1]) + 1))


def offsets(values):
    result = []
    for value in values:
        result.extend(frame_span(value))
    return result


class Policy:
    """Checker rule per decision frame, tightened or loosened by events."""

    def __init__(self, frames):
        self.rule = [STRICT] * frames
        self.flags = [0] * frames

    def span(self, first, last):
        return range(max(first, 0), min(last, len(self.rule) - 1) + 1)

    def set(self, first, last, rule):
        for n in self.span(first, last):
            self.rule[n] = rule

    def loosen(self, first, last, rule):
        order = [STRICT, MASK_ALLOWED, MASK_REQUIRED, NODEC_ALLOWED, MASK_EXCUSED, NODEC_OR_MASK,
                 NODEC_REQUIRED, ANY]
        for n in self.span(first, last):
            current = self.rule[n]
            if current == UNCHECKED:
                continue
            if order.index(rule) > order.index(current):
                self.rule[n] = rule

    def flag(self, first, last, flag):
        for n in self.span(first, last):
            self.flags[n] |= flag

    def codes(self):
        return [r | f for r, f in zip(self.rule, self.flags)]


# ---------------------------------------------------------------- scenario
TRAFFIC_KEYS = ("frames", "long_frames", "preamble", "seed", "background", "tracks", "layer_loss", "unused_bits",
                "marker_period", "startup_core_reset", "resync_strict", "phy_clock_ppm")


class Scenario:
    def __init__(self, path, long_run, overrides, max_frames=MAX_FRAMES, traffic_overrides=None):
        with open(path, "rb") as handle:
            self.text = tomllib.load(handle)
        self.path = Path(path)
        self.name = self.text.get("name", self.path.stem)
        traffic = dict(self.text.get("traffic", {}), **(traffic_overrides or {}))
        unknown = sorted(set(traffic) - set(TRAFFIC_KEYS))
        if unknown:
            raise ScenarioError("unknown traffic keys " + ", ".join(unknown))
        self.frames = int(traffic.get("long_frames" if long_run else "frames", traffic.get("frames", 300)))
        self.preamble = int(traffic.get("preamble", 1024))
        self.seed = int(traffic.get("seed", 1))
        self.background = float(traffic.get("background", 0.005))
        self.tracks = traffic.get("tracks", [0, 3])
        self.layer_loss = float(traffic.get("layer_loss", 0.0))
        self.unused_bits = float(traffic.get("unused_bits", 0.01))
        self.startup_reset = bool(traffic.get("startup_core_reset", False))
        self.resync_strict = bool(traffic.get("resync_strict", False))
        self.marker_period = int(traffic.get("marker_period", 1282))
        self.phy_clock_ppm = int(traffic.get("phy_clock_ppm", 0))
        self.events = list(self.text.get("events", []))
        self.lanes = list(self.text.get("lanes", []))
        self.planted = list(self.text.get("planted", []))
        self.expectations = list(self.text.get("expect", []))
        self.readout = dict(self.text.get("readout", {}))
        self.monitor = dict(self.text.get("monitor", {}))
        self.long_run = long_run
        for key, value in overrides.items():
            if not hasattr(self, key):
                raise ScenarioError(f"unknown setting {key}")
            current = getattr(self, key)
            setattr(self, key, json.loads(value) if isinstance(current, (list, bool)) else type(current)(value))
        if self.preamble % 4:
            raise ScenarioError("preamble must be a multiple of 4 so that frame numbers keep counting")
        self.stimulus = self.preamble + self.frames + LATENCY + 24
        if self.stimulus > max_frames:
            raise ScenarioError(f"{self.stimulus} stimulus frames exceed the testbench limit {max_frames}")


def random_tracks(generator, detector, count, layer_loss):
    hits = []
    for track in events.mixed_tracks(generator, detector, count):
        chips = events.track_chips(detector, track)
        hits.extend((l, p) for l, p in chips if generator.random() >= layer_loss)
    return hits


# ---------------------------------------------------------------- planted tracks
def road_track(detector, column, row, position=(0.5, 0.5)):
    """Track through a given point of road (column, row), by default its centre."""
    phi0 = (column + float(position[0])) * events.COLUMN_DEGREES
    kappa = float(detector.kappa_min) + (row + float(position[1])) * float(detector.row_height)
    return events.Track(phi0 % 360.0, kappa)


def planted_frames(scenario, detector):
    """Planted tracks with the layers they hit, and the quiet flag, of every frame that has any."""
    planted = {}
    for entry in scenario.planted:
        frames = frame_span(entry["frames"])
        every = int(entry.get("every", 1))
        position = entry.get("position", [0.5, 0.5])
        layers = tuple(int(l) for l in entry.get("layers", range(5)))
        tracks = [road_track(detector, int(c), int(k), position) for c, k in entry.get("roads", [])]
        tracks += [events.Track(float(phi0) % 360.0, float(kappa)) for phi0, kappa in entry.get("tracks", [])]
        if not tracks:
            raise ScenarioError("a planted entry needs roads or tracks")
        tracks = [(track, layers) for track in tracks]
        period = int(entry.get("repeat", 0))
        copies = int(entry.get("repeat_count", 1)) if period else 1
        frames = [n + k * period for k in range(copies) for n in frames[::every]]
        for n in frames:
            if not 0 <= n < scenario.frames:
                raise ScenarioError(f"planted frame {n} lies outside the {scenario.frames} checked frames")
            quiet, known = planted.get(n, (False, []))
            planted[n] = (quiet or bool(entry.get("quiet", False)), known + tracks)
    return planted


def build_traffic(scenario, detector):
    generator = np.random.default_rng(scenario.seed)
    low, high = scenario.tracks
    planted = planted_frames(scenario, detector)
    payloads = []
    for s in range(scenario.stimulus):
        hits = events.occupancy(generator, scenario.background)
        if s >= scenario.preamble:
            for l, p in random_tracks(generator, detector, int(generator.integers(low, high + 1)),
                                      scenario.layer_loss):
                hits[l, p] = True
        noise = [(layer, int(generator.integers(1, 16))) for layer in range(5)
                 if generator.random() < scenario.unused_bits]

        # Planted frames draw the same random numbers, so that the traffic
        # of every other frame stays as it was.
        quiet, tracks = planted.get(s - scenario.preamble, (False, []))
        if quiet:
            hits[:] = False
            noise = []
        for track, layers in tracks:
            for l, p in events.track_chips(detector, track):
                if l in layers:
                    hits[l, p] = True
        frame_payloads = events.payloads(hits)

        # Bits 10 to 13 of the last link of a layer carry no chip.
        for layer, value in noise:
            frame_payloads[6 * layer + 5] |= value << 10
        payloads.append(frame_payloads)
    return payloads, planted


def timing_payload(scenario, s, extra):
    n = s - scenario.preamble
    value = extra.get(n, 0)
    if n == -1:
        value |= 1 << 12
    if n >= 0 and scenario.marker_period > 0 and n % scenario.marker_period == 0:
        value |= 1 << 13
    return value


# ---------------------------------------------------------------- table edits
def table_entry(table_set, name, indices):
    """Container and index of one loadable table entry."""
    values = getattr(table_set, name)
    for i in indices[:-1]:
        values = values[i]
    return values, indices[-1]


def set_entry(table_set, name, indices, value):
    values, last = table_entry(table_set, name, indices)
    values[last] = int(value)


def get_entry(table_set, name, indices):
    values, last = table_entry(table_set, name, indices)
    return int(values[last])


def select_entries(edit):
    """The entry at the first bit of the given EBR and band word of each unit's select RAM."""
    entries = []
    for u in edit.get("units", list(range(8))):
        for ebr, band in edit["words"]:
            if not 0 <= ebr < SELECT_EBRS or not 0 <= band < 3:
                raise ScenarioError(f"select RAM word {ebr}, {band} does not exist")
            bit = SELECT_EBR_BITS * ebr
            l, kr, q = bit // (2 * BAND_ROWS), (bit % (2 * BAND_ROWS)) // 2, bit % 2
            entries.append((u, l, BAND_ROWS * band + kr, q))
    return entries


def edit_writes(edit, current):
    """Register writes of one table edit, as (name, indices, value)."""
    name = edit["table"]
    if name not in WINDOWS:
        raise ScenarioError(f"table {name} has no register window")
    if "entry" in edit:
        entries = [tuple(int(i) for i in edit["entry"])]
    elif name == "select" and "words" in edit:
        entries = select_entries(edit)
    else:
        raise ScenarioError(f"an edit of {name} needs an entry")
    writes = []
    for indices in entries:
        old = get_entry(current, name, indices)
        new = 1 - old if edit["value"] == "invert" else int(edit["value"])
        writes.append((name, indices, new))
    return writes


# ---------------------------------------------------------------- events
class Plan:
    def __init__(self, scenario):
        self.scenario = scenario
        self.policy = Policy(scenario.frames)
        self.actions = []
        self.lane_settings = {}
        self.disturbances = []
        self.commits = []
        self.committed = None
        self.timing_extra = {}
        self.played = {}
        self.return_windows = []
        self.returns = []

    def action(self, frame, offset_ps, name, *numbers):
        numbers = list(numbers) + [0] * (ACTION_NUMBERS - len(numbers))
        self.actions.append((frame + self.scenario.preamble, int(round(offset_ps)), name, numbers))

    def startup(self):
        scenario = self.scenario
        self.policy.flag(-LATENCY, 0, FRAME_JUMP)

        # The core follows the board counter through the startup resync. Only
        # the scenario that checks this requires every decision from frame 0.
        if not scenario.resync_strict:
            self.policy.set(-LATENCY, LATENCY + 8, NODEC_ALLOWED)
        if scenario.startup_reset:
            self.core_reset_window(4, 200000)
            self.action(4, 0, "reset", DOMAINS["core"], 200000)

    def core_reset_window(self, r, duration_ps, slack=0, longest_ps=None, offset=0.0):
        # Decisions already in the output slots when the reset begins are
        # sent in their frames. Decisions still in the pipeline are flushed,
        # and frames whose slots are read during the reset are never decided.
        # The margins cover the lag of the core behind the timing pair and its
        # restart on the board counter. A reset whose length is known only
        # within a range requires the no-decision word for the shortest.
        held = int(np.ceil(duration_ps / FRAME_PS))
        longest = int(np.ceil((longest_ps or duration_ps) / FRAME_PS))
        written = int(np.floor(r + offset - slack - SLOT_WRITTEN_FRAMES))
        self.policy.loosen(written + 1, r + longest + 4 + slack, NODEC_ALLOWED)
        self.policy.loosen(r - 12 + slack, r - 7 - slack, NODEC_REQUIRED)
        self.policy.loosen(r + 1 + slack, r + held - 3 - slack, NODEC_REQUIRED)

    def lane_static(self, entry):
        for lane in lane_list(entry["lanes"]):
            if not 0 <= lane < INPUT_LANES:
                raise ScenarioError(f"lane {lane} does not exist")
            skew = float(entry.get("skew_frames", 0.0)) * FRAME_PS + float(entry.get("skew_ps", 0.0))
            amplitude = float(entry.get("drift_ui", 0.0)) * BIT_PS
            period = int(entry.get("drift_period", 0))
            rate = float(entry.get("bit_error_rate", 0.0))
            threshold = int(round(rate * 2 ** 32))
            self.lane_settings[lane] = (int(round(skew)), int(round(amplitude)), period, threshold)

    def lane_event(self, event):
        frame = int(event["frame"])
        lanes = lane_list(event["lanes"])
        duration = int(event["duration"])
        mode = MODES[event["mode"]]
        for lane in lanes:
            self.action(frame, 0, "mode", lane, mode)
            self.action(frame + duration, 0, "mode", lane, MODES["normal"])
        data_lanes = [lane for lane in lanes if lane < DATA_LANES]
        self.disturbances.append((frame, frame + duration, data_lanes))
        settled = frame + DETECTION_FRAMES + 4
        self.policy.loosen(frame - SLOT_READ - 1, settled - 1, MASK_ALLOWED)
        self.policy.loosen(settled, frame + duration - 2, MASK_REQUIRED)
        self.policy.flag(settled, frame + duration - 2, NO_CORRUPT_EXCUSE)
        self.policy.loosen(frame + duration - 1, frame + DETECTION_FRAMES + RETRAIN_FRAMES, MASK_ALLOWED)

    def access_numbers(self, access, current):
        """Kind, address, argument and packed expectation of a first-cycle access."""
        address = REGISTERS.address(access["register"])
        expect_error = int(bool(access.get("expect_error", False)))
        expect = int(access.get("expect_data", 0)) & 0xFFFFFFFF
        taken = int(access.get("taken_within", -1)) + 1
        if not 0 <= taken < 2 ** 20:
            raise ScenarioError(f"taken_within {taken - 1} is out of range")
        packed = (expect_error << 33) | (taken << 34)
        if access.get("write", False):
            data = int(access.get("data", 0))
            kind = ACCESS_WRITE
            if access.get("retry", False):
                # A retried write is taken in the end, so its entry is part
                # of the next commit.
                kind = ACCESS_WRITE_RETRY
                current = apply_write(current, access["register"], data)
            return [kind, address, data, packed | expect], current
        mask = int(access.get("mask", 0xFFFFFFFF))
        return [ACCESS_READ, address, mask, packed | expect], current

    def reset_event(self, event, current):
        frame = int(event["frame"])
        domain = event["domain"]
        duration = int(float(event.get("duration_ns", 200)) * 1000)
        offset = float(event.get("offset", 0.0)) * FRAME_PS
        access = event.get("access")
        numbers = [DOMAINS[domain], duration, 0, 0, 0, 0]
        held_ps = longest_ps = duration

        # The copy after a control reset reloads the select shadow from the
        # active bank, so select edits made since the last commit are lost.
        if domain == "control":
            current = current.copy()
            current.select = self.committed.copy().select
        if access:
            numbers[2:6], current = self.access_numbers(access, current)
            if domain in ("capture_left", "capture_right", "core"):
                held_ps = max(duration, FIRST_CYCLE_HOLD_NS[0] * 1000)
                longest_ps = max(duration + 200000, FIRST_CYCLE_HOLD_NS[1] * 1000)

        probe = event.get("probe")
        slack = 0
        if probe is None:
            self.action(frame, offset, "reset", *numbers)
        else:
            # The testbench waits from a few frames ahead of the planned
            # frame for the probed event, and fails the run when the event
            # comes later than the window.
            if probe not in PROBES:
                raise ScenarioError(f"unknown probe {probe}")
            cycle = int(event.get("cycle", 0))
            slack = int(event.get("window", 8))
            if not 0 <= cycle < 2 ** 16 or not 0 < slack < PROBE_WINDOW_FRAMES:
                raise ScenarioError(f"probe cycle {cycle} or window {slack} out of range")
            self.action(frame - slack, 0, "probe_reset", PROBES[probe], cycle | (2 * slack) << 16, *numbers)

        self.action(frame + slack + int(np.ceil(longest_ps / FRAME_PS)) + STATUS_SETTLE_FRAMES[domain], 0, "status")
        if domain == "core":
            self.core_reset_window(frame, held_ps, slack, longest_ps, 0.0 if probe else offset / FRAME_PS)
        elif domain == "capture_left":
            self.policy.loosen(frame - LATENCY - 4, frame + DETECTION_FRAMES + RETRAIN_FRAMES, NODEC_OR_MASK)
        elif domain == "capture_right":
            self.policy.loosen(frame - LATENCY - 4, frame + DETECTION_FRAMES + RETRAIN_FRAMES, MASK_EXCUSED)
        return current

    def reference_event(self, event):
        frame = int(event["frame"])
        duration = int(event["duration"])
        state = REFERENCE_STATES[event["state"]]
        self.action(frame, 0, "reference", state)
        self.action(frame + duration, 0, "reference", REFERENCE_STATES["run"])
        back = frame + duration

        # The board stays on the standby clock until the reference has been
        # back for 1,024 frames, then resynchronizes as after a capture and
        # core reset, which may retrain every link.
        settled = back + REFERENCE_RETURN_FRAMES + RETRAIN_FRAMES + DETECTION_FRAMES
        self.policy.loosen(frame - LATENCY, frame + REFERENCE_DETECTION_FRAMES - LATENCY, ANY)
        self.policy.loosen(frame + REFERENCE_DETECTION_FRAMES - LATENCY + 1, back - LATENCY, NODEC_REQUIRED)
        self.policy.loosen(back - LATENCY + 1, settled, NODEC_OR_MASK)
        self.policy.flag(frame - LATENCY, settled, TIMING_FREE | FRAME_JUMP)

        # The board frame counter may realign once after the switch back, so
        # the words are not timed, but the testbench times every valid
        # decision from the return on and needs at least one.
        first = back - LATENCY + 1
        if first >= self.scenario.frames:
            raise ScenarioError(f"the reference returned at frame {back} leaves no checked frame after it")
        self.return_windows.append((first, min(settled, self.scenario.frames - 1)))
        self.returns.append((frame, back) + standby_cycles(self.scenario.phy_clock_ppm, duration))

    def register_event(self, event, current):
        frame = int(event["frame"])
        offset = float(event.get("offset", 0.0)) * FRAME_PS
        address = REGISTERS.address(event["register"])
        expect_error = int(bool(event.get("expect_error", False)))
        if event["kind"] == "write":
            self.action(frame, offset, "write", address, int(event["data"]), expect_error)
            if not expect_error:
                current = apply_write(current, event["register"], int(event["data"]))
        else:
            mask = int(event.get("mask", 0xFFFFFFFF))
            self.action(frame, offset, "read", address, int(event.get("expect_data", 0)), mask, expect_error)
        return current

    def commit_event(self, event, current):
        frame = int(event["frame"])
        offset = float(event.get("offset", 0.0)) * FRAME_PS
        first = int(event["first_frame"])
        refused = bool(event.get("expect_error", False))
        edits_refused = int(bool(event.get("edits_refused", False)))
        new_tables = current.copy()

        writes = []
        for edit in event.get("edits", []):
            for name, indices, value in edit_writes(edit, new_tables):
                writes.append((name, indices, value))
                if not edits_refused:
                    set_entry(new_tables, name, indices, value)
        for key in ("threshold", "sharing"):
            if key in event:
                setattr(new_tables, key, int(event[key]))

        # Table writes run back to back ahead of the commit, then THRESHOLD
        # and SHARING when the commit changes them. A write of F to
        # COMMIT_FRAME is the commit, and it is aimed at the control cycle of
        # its offset, so the testbench fails it when the writes overrun.
        words = [(REGISTERS.entry(name, indices), value, edits_refused, PIN_ACCESS_FRAMES + WRITE_CYCLES[name] // 2)
                 for name, indices, value in writes]
        for key in ("threshold", "sharing"):
            if key in event:
                words.append((REGISTERS.address(key), int(event[key]), 0, PIN_ACCESS_FRAMES))
        start = frame - AIM_LEAD_FRAMES - 2 - sum(frames for _, _, _, frames in words)
        for address, value, refusal, _ in words:
            self.action(start, 0, "write", address, value, refusal)
        self.action(frame, offset, "write", REGISTERS.address("commit_frame"), first, int(refused), 1)

        # Each edited entry is read back once the copy into the new shadow
        # has ended.
        if "read_back" in event and not edits_refused:
            at = first + int(event["read_back"])
            for name, indices, value in writes:
                self.action(at, 0, "read", REGISTERS.entry(name, indices), value, 0xFFFFFFFF, 0)

        if not refused:
            self.commits.append({"first": first, "before": self.committed, "after": new_tables,
                                 "sensitive": offsets(event.get("sensitive", []))})
            self.committed = new_tables
        return new_tables

    def marker_event(self, event):
        self.timing_extra[int(event["frame"])] = self.timing_extra.get(int(event["frame"]), 0) | (1 << 13)


def standby_cycles(ppm, duration):
    """Least and most capture cycles by which the board comes back from the standby clock.

    The board gains ppm of the time it runs on the standby clock, and each
    switch pulls its phase to the nearest edge of the new input, so it
    comes back a whole number of cycles away, within one cycle of the gain."""
    spans = [duration + REFERENCE_RETURN_FRAMES - STANDBY_FROM_FRAMES[1],
             duration + REFERENCE_RETURN_FRAMES + STANDBY_TO_FRAMES - STANDBY_FROM_FRAMES[0]]
    gains = sorted(ppm * 1.0e-6 * 4 * span for span in spans)
    return int(np.ceil(gains[0] - 1 + 1.0e-3)), int(np.floor(gains[1] + 1 - 1.0e-3))


def apply_write(current, register, data):
    """Tables after an accepted write of one table entry, THRESHOLD or SHARING."""
    updated = current.copy()
    if register in ("threshold", "sharing"):
        setattr(updated, register, int(data))
        return updated
    name, _, rest = register.partition("(")
    if name in WINDOWS and rest.endswith(")"):
        set_entry(updated, name, [int(v) for v in rest[:-1].split(",")], data)
    return updated


def expand_repeats(scenario):
    """Events with a repeat period recur while the run has room for them."""
    expanded = []
    for event in scenario.events:
        period = int(event.get("repeat", 0))
        room = int(event.get("repeat_room", 0))
        copies = 1
        if "repeat_count" in event:
            copies = int(event["repeat_count"])
        elif period > 0:
            copies = max(1, (scenario.frames - room - int(event["frame"])) // period + 1)
        for k in range(copies):
            copy = dict(event)
            copy["frame"] = int(event["frame"]) + k * period
            if "first_frame" in event:
                copy["first_frame"] = int(event["first_frame"]) + k * period
            if "cycle" in event:
                copy["cycle"] = int(event["cycle"]) + k * int(event.get("cycle_step", 0))
            expanded.append(copy)
    return sorted(expanded, key=lambda e: (int(e["frame"]), float(e.get("offset", 0.0))))


# ---------------------------------------------------------------- expectations
def expected_decisions(scenario, plan, payloads, road_geometry, base_tables):
    decider = model.Model(road_geometry, base_tables)
    for commit in plan.commits:
        decider.commit(commit["first"], commit["after"])
    # A decision holds the vote planes of its frame, so only scenarios that
    # state model outcomes keep them, which bounds the memory of long runs.
    keep = bool(scenario.expectations)
    expected, decisions = [], []
    for n in range(scenario.frames):
        decision = decider.decide(n, plan.played.get(n, payloads[n + scenario.preamble]))
        decisions.append(decision if keep else None)
        expected.append(decision.lanes)

    # Disturbances that overlap in time are masked in every combination.
    merged = []
    for first, last, lanes in sorted(plan.disturbances):
        if merged and first <= merged[-1][1] + DETECTION_FRAMES + RETRAIN_FRAMES:
            merged[-1] = (merged[-1][0], max(last, merged[-1][1]), sorted(set(merged[-1][2]) | set(lanes)))
        else:
            merged.append((first, last, list(lanes)))

    variants = []
    for first, last, lanes in merged:
        subsets = [set(c) for r in range(1, len(lanes) + 1) for c in itertools.combinations(lanes, r)]
        if len(subsets) > 8:
            raise ScenarioError("at most three data lanes may be disturbed at once")
        for n in range(max(first - SLOT_READ - 1, 0),
                       min(last + DETECTION_FRAMES + RETRAIN_FRAMES, scenario.frames - 1) + 1):
            for subset in subsets:
                locked = [k not in subset for k in range(DATA_LANES)]
                decision = decider.decide(n, payloads[n + scenario.preamble], locked)
                variants.append((n, decision.lanes))
    return expected, variants, decisions


def check_sensitivity(scenario, plan, payloads, road_geometry):
    """Every frame a commit names must be decided differently by its two table sets."""
    deciders = {}

    def decide(table_set, n, locked):
        key = id(table_set)
        if key not in deciders:
            deciders[key] = model.Model(road_geometry, table_set)
        return deciders[key].decide(n, payloads[n + scenario.preamble], locked).lanes

    checked = 0
    for commit in plan.commits:
        for offset in commit["sensitive"]:
            n = commit["first"] + offset
            if not 0 <= n < scenario.frames:
                raise ScenarioError(f"sensitive frame {n} lies outside the checked frames")

            # A frame with links held down must show the masked decision,
            # so the two table sets are compared with those links masked.
            locked = [True] * DATA_LANES
            if plan.policy.rule[n] == MASK_REQUIRED:
                for first, last, lanes in plan.disturbances:
                    if first <= n <= last:
                        for lane in lanes:
                            locked[lane] = False
            elif plan.policy.rule[n] != STRICT:
                raise ScenarioError(f"sensitive frame {n} is not strictly checked")
            if decide(commit["before"], n, locked) == decide(commit["after"], n, locked):
                raise ScenarioError(f"frame {n}: the commit at {commit['first']} does not change the decision, "
                                    f"so the frame cannot show which tables were used")
            checked += 1
    return checked


def unit_of(candidate):
    return candidate.column // model.UNIT_COLUMNS


def check_expectations(scenario, decisions, planted):
    """Model outcomes that a scenario states, so that it tests what it says."""
    checked = 0
    for entry in scenario.expectations:
        frames = frame_span(entry["frames"])[::int(entry.get("every", 1))]
        for n in frames:
            decision = decisions[n]
            problems = []
            if "multiplicity" in entry:
                want = entry["multiplicity"]
                if want == "tracks":
                    want = len(planted.get(n, (False, []))[1])
                if decision.multiplicity != int(want):
                    problems.append(f"multiplicity {decision.multiplicity}, stated {want}")
            if "unit" in entry:
                count = sum(1 for c in decision.candidates if unit_of(c) == int(entry["unit"]))
                if "candidates" in entry and count != int(entry["candidates"]):
                    problems.append(f"{count} candidates in unit {entry['unit']}, stated {entry['candidates']}")
            if "overflow" in entry and bool(decision.overflow) != bool(entry["overflow"]):
                problems.append(f"overflow {int(decision.overflow)}, stated {int(bool(entry['overflow']))}")
            if problems:
                raise ScenarioError(f"frame {n}: the model gives " + ", ".join(problems))
            checked += 1
    return checked


def table_write_frames(address):
    """Reply time of a table write beyond a control word write, in frames."""
    for name, (first, last) in (REGISTERS.windows or {}).items():
        if first <= address <= last:
            return WRITE_CYCLES[name] // 2
    return 0


# ---------------------------------------------------------------- readout
# Accepts on the accept pair, the readout settings written ahead of them,
# and the record of every frame that an admitted event carries.
ACCEPT_DISTANCE_LIMIT = 144
RECORD_FRAMES = (-2, -1, 0, 1, 2)
HOST_MAC = 0x02000000000A
HOST_IP = 0xC0A8010A
READOUT_PORTS = (50003 << 16) | 50002
READOUT_SETUP_FRAME = -640
READOUT_LINKS = 33


def readout_accepts(scenario):
    """Accepts as (board frame B, accepted frame A, trigger type), one per board frame at most."""
    spec = scenario.readout
    generator = np.random.default_rng(scenario.seed + 7919)
    accepts = []
    for entry in spec.get("accepts", []):
        board = int(entry["board_frame"])
        accepted = board - int(entry["distance"]) if "distance" in entry else int(entry["frame"])
        accepts.append((board, accepted, int(entry.get("type", 1)) & 7))
    random = spec.get("random")
    if random:
        key = "long_count" if scenario.long_run and "long_count" in random else "count"
        count = int(random[key])
        board = int(random["first"])
        low, high = (int(v) for v in random.get("distance", [20, 140]))
        types = [int(t) for t in random.get("types", [1, 2, 3])]
        for _ in range(count):
            accepts.append((board, board - int(generator.integers(low, high + 1)),
                            types[int(generator.integers(0, len(types)))]))
            if "mean_spacing" in random:
                board += 1 + int(generator.geometric(1.0 / max(float(random["mean_spacing"]) - 1.0, 1.0)))
            else:
                smin, smax = (int(v) for v in random["spacing"])
                board += int(generator.integers(smin, smax + 1))
    boards = [b for b, _, _ in accepts]
    if len(set(boards)) != len(boards):
        raise ScenarioError("two accepts in one board frame")
    return sorted(accepts)


def accept_ignored(board, accepted):
    """Outcome rule 1 of the accepts: the frame is more than 144 frames old or has not begun."""
    return (board - accepted) % 1024 > ACCEPT_DISTANCE_LIMIT


def record_bits(scenario, n, payloads, expected):
    """The 576-bit record of frame n with every receiver locked and busy 0."""
    value = 0
    for link, payload in enumerate(payloads[n + scenario.preamble][:DATA_LANES]):
        value |= (int(payload) & 0x3FFF) << (14 * link)
    for link in range(DATA_LANES):
        value |= 1 << (462 + link)
    value |= ((n >> 8) & 0xFF) << 504
    lanes = list(expected[n])
    lanes[0] &= ~(1 << 4)
    for k, lane in enumerate(lanes):
        value |= (int(lane) & 0x3FFF) << (512 + 14 * k)
    value |= ((n >> 8) & 0xFF) << 568
    return value


# ---------------------------------------------------------------- monitoring
# Pattern words of the playback RAM, the counting window of the rate
# counters and the spy's arm and freeze, all written at the pins.
PLAY_LINKS = 33
PLAY_CHUNK_LINKS = 11
# PLAY_WORD is an indexed window, 0x4000 + 16 w + m, in the monitoring map.
PLAY_WORD_BASE = 0x4000


def monitor_plan(scenario, plan, payloads):
    spec = scenario.monitor
    rate = spec.get("rate")
    if rate:
        plan.action(int(rate["write_frame"]), 0, "write", REGISTERS.address("rate_window"), int(rate["rounds"]), 0)
        for check in rate["checks"]:
            chips = [16 * int(n) + int(b) for n, b in check["chips"]]
            for first in range(0, len(chips), 7):
                part = chips[first:first + 7]
                part += [-1] * (7 - len(part))
                plan.action(int(check["frame"]), 0, "rate_check", int(rate["rounds"]), *part)

    play = spec.get("play")
    if play:
        length, count, first = int(play["length"]), int(play["count"]), int(play["first"])
        pattern = []
        for source in play["source_frames"][:length]:
            links = [int(v) for v in payloads[int(source) + scenario.preamble][:DATA_LANES]]
            pattern.append(links + [0] * (PLAY_LINKS - len(links)))
        for i, links in enumerate(pattern):
            for k in range(3):
                for m in range(PLAY_CHUNK_LINKS):
                    address = PLAY_WORD_BASE + 16 * (3 * i + k) + m
                    plan.action(int(play["write_frame"]), 0, "write", address, links[PLAY_CHUNK_LINKS * k + m], 0)
        plan.action(int(play["write_frame"]), 0, "write", REGISTERS.address("play_config"), (count << 16) | length, 0)
        plan.action(int(play["write_frame"]), 0, "write", REGISTERS.address("play_start"), first, 0)
        # Idle, ended at its count, every frame played, and the first frame
        plan.action(first + count + 40, 0, "read", REGISTERS.address("play_status"), (count << 16) | 0x8,
                    0xFFFF000F, 0)
        plan.action(first + count + 40, 0, "read", REGISTERS.address("play_start"), first, 0xFFFFFFFF, 0)
        for n in range(first, first + count):
            if not 0 <= n < scenario.frames:
                raise ScenarioError(f"played frame {n} lies outside the checked frames")
            plan.played[n] = pattern[(n - first) % length][:DATA_LANES]

    spy = spec.get("spy")
    if spy:
        after = int(spy["after"])
        plan.action(int(spy["arm"]) - 100, 0, "write", REGISTERS.address("spy_config"), (after << 24) | 0x1, 0)
        plan.action(int(spy["arm"]), 0, "write", REGISTERS.address("spy_control"), 1, 0)
        plan.action(int(spy["freeze"]), 0, "write", REGISTERS.address("spy_control"), 4, 0)
        ages = [int(a) for a in spy["ages"]][:7]
        plan.action(int(spy["freeze"]) + after + 60, 0, "spy_check", 0, *(ages + [-1] * (7 - len(ages))))


def check_schedule(scenario, plan):
    """Estimated time line of the register host, which serves one request at a time.

    An aimed commit and the access of a reset must find the host free, and
    every request must be answered before the run ends."""
    free = SESSION_OPEN_FRAMES + PIN_ACCESS_FRAMES
    for s, offset, name, numbers in sorted(plan.actions, key=lambda a: a[0] * FRAME_PS + a[1]):
        at = s + offset / FRAME_PS
        frame = s - scenario.preamble
        if name == "write" and numbers[3]:
            if free > at - AIM_LEAD_FRAMES:
                raise ScenarioError(f"the commit at frame {frame} must leave the host by frame "
                                    f"{at - AIM_LEAD_FRAMES - scenario.preamble:.0f}, which is busy until frame "
                                    f"{free - scenario.preamble:.0f}")
            free = at + PIN_ACCESS_FRAMES - AIM_LEAD_FRAMES
        elif name in ("write", "read"):
            free = max(at, free) + PIN_ACCESS_FRAMES + (table_write_frames(numbers[0]) if name == "write" else 0)
        elif name == "status":
            free = max(at, free) + 2 * PIN_ACCESS_FRAMES
        elif name == "rate_check":
            free = max(at, free) + (2 + sum(1 for v in numbers[1:] if v >= 0)) * PIN_ACCESS_FRAMES
        elif name == "spy_check":
            free = max(at, free) + (2 + 34 * sum(1 for v in numbers[1:] if v >= 0)) * PIN_ACCESS_FRAMES
        elif name == "readout_counts":
            free = max(at, free) + 4 * PIN_ACCESS_FRAMES
        elif name == "drop":
            free = max(at, free) + 4 * PIN_ACCESS_FRAMES
        elif name in ("reset", "probe_reset") and (numbers[2] if name == "reset" else numbers[4]):
            domain, duration, access = (numbers[0], numbers[1], numbers[2]) if name == "reset" else \
                (numbers[2], numbers[3], numbers[4])
            if name == "reset" and free > at:
                raise ScenarioError(f"the reset at frame {frame} needs the register host in its first cycle, "
                                    f"which is busy until frame {free - scenario.preamble:.0f}")
            start = max(at, free) + (2 * (numbers[1] >> 16) if name == "probe_reset" else 0)
            hold = max(duration / 1000.0, FIRST_CYCLE_HOLD_NS[1]) / (FRAME_PS / 1000.0)
            requests = 1 + (2 if domain == DOMAINS["control"] else 0) + (1 if access == ACCESS_WRITE_RETRY else 0)
            free = start + hold + requests * PIN_ACCESS_FRAMES
    if free > scenario.stimulus - 1:
        raise ScenarioError(f"the register host is busy until frame {free - scenario.preamble:.0f}, after the "
                            f"run ends at frame {scenario.stimulus - 1 - scenario.preamble}")
    return free - scenario.preamble


def pack(lanes):
    return (lanes[0] << 42) | (lanes[1] << 28) | (lanes[2] << 14) | lanes[3]


# ---------------------------------------------------------------- main
def prepare(scenario, out, corrupt_expected):
    road_geometry = geometry.road_geometry()
    detector = geometry.load()
    base_tables = tables.default_tables(road_geometry)

    plan = Plan(scenario)
    plan.committed = base_tables
    plan.startup()
    for entry in scenario.lanes:
        plan.lane_static(entry)
    current_tables = base_tables
    for event in expand_repeats(scenario):
        kind = event["kind"]
        if kind == "lane":
            plan.lane_event(event)
        elif kind == "reset":
            current_tables = plan.reset_event(event, current_tables)
        elif kind == "reference":
            plan.reference_event(event)
        elif kind in ("write", "read"):
            current_tables = plan.register_event(event, current_tables)
        elif kind == "commit":
            current_tables = plan.commit_event(event, current_tables)
        elif kind == "marker":
            plan.marker_event(event)
        elif kind == "drop":
            plan.action(int(event["frame"]), 0, "drop", FRAME_FAULTS[event["fault"]])
        elif kind == "status":
            plan.action(int(event["frame"]), 0, "status", int(bool(event.get("startup", False))))
        else:
            raise ScenarioError(f"unknown event kind {kind}")

    accepts = readout_accepts(scenario) if scenario.readout else []
    if scenario.readout:
        setup = [("readout_mac_high", HOST_MAC >> 32), ("readout_mac_low", HOST_MAC & 0xFFFFFFFF),
                 ("readout_ip", HOST_IP), ("readout_ports", READOUT_PORTS), ("readout_control", 1)]
        for register, value in setup:
            plan.action(READOUT_SETUP_FRAME, 0, "write", REGISTERS.address(register), value, 0)
        for first, last in scenario.readout.get("pauses", []):
            plan.action(int(first), 0, "write", REGISTERS.address("readout_control"), 0, 0)
            plan.action(int(last), 0, "write", REGISTERS.address("readout_control"), 1, 0)
        plan.action(scenario.frames - int(scenario.readout.get("counts_before_end", 200)), 0, "readout_counts")
        for board, accepted, _ in accepts:
            if not -scenario.preamble < board < scenario.frames + LATENCY:
                raise ScenarioError(f"accept in board frame {board} lies outside the run")
            if not accept_ignored(board, accepted) and not (2 <= accepted and accepted + 2 < scenario.frames):
                raise ScenarioError(f"the records of accepted frame {accepted} lie outside the checked frames")
    payloads, planted = build_traffic(scenario, detector)
    if scenario.monitor:
        monitor_plan(scenario, plan, payloads)
    host_free = check_schedule(scenario, plan)
    expected, variants, decisions = expected_decisions(scenario, plan, payloads, road_geometry, base_tables)
    sensitive = check_sensitivity(scenario, plan, payloads, road_geometry)
    stated = check_expectations(scenario, decisions, planted)
    if corrupt_expected:
        frame = next(n for n, code in enumerate(plan.policy.codes()) if code == STRICT and n > 64)
        lanes = list(expected[frame])
        lanes[1] ^= 1
        expected[frame] = tuple(lanes)
        print(f"expected word of frame {frame} lane 1 flipped on purpose")

    out.mkdir(parents=True, exist_ok=True)
    accept_words = {board + scenario.preamble: (1 << 13) | (kind << 10) | (accepted % 1024)
                    for board, accepted, kind in accepts}
    with open(out / "accepts.txt", "w") as handle:
        for board, accepted, kind in accepts:
            handle.write(f"{board} {accepted} {kind} {int(accept_ignored(board, accepted))}\n")
    needed = sorted({a + k for b, a, _ in accepts if not accept_ignored(b, a) for k in RECORD_FRAMES})
    with open(out / "records.txt", "w") as handle:
        for n in needed:
            handle.write(f"{n} {record_bits(scenario, n, payloads, expected):0144x}\n")
    with open(out / "links.hex", "w") as handle:
        for s in range(scenario.stimulus):
            f = s % 4
            row = [words.encode(p, f) for p in payloads[s]]
            row.append(words.encode(timing_payload(scenario, s, plan.timing_extra), f))
            row.append(words.encode(accept_words.get(s, 0), f))
            handle.write(" ".join(f"{w:04x}" for w in row) + "\n")
    with open(out / "expected.hex", "w") as handle:
        handle.writelines(f"{pack(lanes):014x}\n" for lanes in expected)
    with open(out / "policy.hex", "w") as handle:
        handle.writelines(f"{code:02x}\n" for code in plan.policy.codes())
    with open(out / "variants.txt", "w") as handle:
        handle.writelines(f"{n} {pack(lanes):014x}\n" for n, lanes in variants)
    with open(out / "lanes.txt", "w") as handle:
        for lane, (skew, amplitude, period, threshold) in sorted(plan.lane_settings.items()):
            handle.write(f"{lane} {skew} {amplitude} {period} {threshold}\n")
    with open(out / "actions.txt", "w") as handle:
        for s, offset, name, numbers in sorted(plan.actions, key=lambda a: a[0] * FRAME_PS + a[1]):
            handle.write(f"{s} {offset} {name} " + " ".join(str(v) for v in numbers) + "\n")
    with open(out / "settings.txt", "w") as handle:
        handle.write(f"preamble {scenario.preamble}\nframes {scenario.frames}\n"
                     f"stimulus {scenario.stimulus}\nseed {scenario.seed}\n"
                     f"resync_strict {int(scenario.resync_strict)}\n"
                     f"phy_clock_ppm {scenario.phy_clock_ppm}\n"
                     f"readout {int(bool(scenario.readout))}\n"
                     f"readout_drops {int(scenario.readout.get('expect_drops', 0))}\n"
                     f"readout_busy {int(scenario.readout.get('expect_busy', 0))}\n")
        for first, last in scenario.readout.get("pauses", []):
            handle.write(f"readout_pause {int(first) * 65536 + int(last)}\n")
        for first, last in plan.return_windows:
            handle.write(f"return_window {(first << WINDOW_SHIFT) + last}\n")
        for loss, back, least, most in plan.returns:
            handle.write(f"return_loss {loss}\nreturn_back {back}\n"
                         f"return_cycles {((least + CYCLES_BIAS) << 8) + most + CYCLES_BIAS}\n")
    summary = {
        "name": scenario.name,
        "frames": scenario.frames,
        "preamble": scenario.preamble,
        "stimulus": scenario.stimulus,
        "commits": [commit["first"] for commit in plan.commits],
        "valid_expected": sum(1 for lanes in expected if lanes[0] & 8),
        "multiplicity_histogram": np.bincount([lanes[0] >> 9 for lanes in expected], minlength=25).tolist(),
        "policy_histogram": {str(code): plan.policy.codes().count(code) for code in sorted(set(plan.policy.codes()))},
        "variants": len(variants),
        "planted_frames": len(planted),
        "sensitive_frames": sensitive,
        "stated_frames": stated,
        "register_host_free": round(host_free),
        "accepts": len(accepts),
        "accepts_ignored": sum(accept_ignored(b, a) for b, a, _ in accepts),
        "returns": [{"loss": loss, "back": back, "cycles": [least, most]} for loss, back, least, most in plan.returns],
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Prepare stimulus and model expectations of one scenario")
    parser.add_argument("scenario", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--long", action="store_true", help="use the release frame count")
    parser.add_argument("--max-frames", type=int, default=MAX_FRAMES, help="stimulus frames the testbench holds")
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE")
    parser.add_argument("--traffic", action="append", default=[], metavar="KEY=VALUE",
                        help="replace a key of the traffic table, the value written as in TOML")
    parser.add_argument("--corrupt-expected", action="store_true",
                        help="flip one bit of one expected word, to show that the checker fails")
    args = parser.parse_args()

    overrides = dict(item.split("=", 1) for item in args.set)
    try:
        traffic = {}
        for item in args.traffic:
            key, _, value = item.partition("=")
            try:
                traffic[key] = tomllib.loads(f"value = {value}")["value"]
            except tomllib.TOMLDecodeError as error:
                raise ScenarioError(f"--traffic {item}: {error}") from error
        scenario = Scenario(args.scenario, args.long, overrides, args.max_frames, traffic)
        summary = prepare(scenario, args.out, args.corrupt_expected)
    except (ScenarioError, RegisterError, tables.TableError, geometry.GeometryError, KeyError) as error:
        print(f"tb_prepare: {args.scenario}: {error}", file=sys.stderr)
        return 1
    print(f"tb_prepare: {summary['name']}: {summary['frames']} frames, "
          f"{summary['valid_expected']} valid decisions expected, {summary['variants']} masked variants, "
          f"{summary['sensitive_frames']} commit-sensitive and {summary['stated_frames']} stated frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
