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
from tb_registers import REGISTERS, RegisterError  # noqa: E402

FRAME_PS = 16 * 1.0e6 / 508.0
BIT_PS = 1.0e6 / 508.0
DATA_LANES = 30
INPUT_LANES = 32
LATENCY = 16
MAX_FRAMES = 32768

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

# Loss detection bound in frames: 4 errors in 8 words, or 2 frames quiet.
DETECTION_FRAMES = 8
RETRAIN_FRAMES = 1000
REFERENCE_DETECTION_FRAMES = 16
REFERENCE_RETURN_FRAMES = 1024
# Slot read of frame n happens in core frame n + 3.
SLOT_READ = 3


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
class Scenario:
    def __init__(self, path, long_run, overrides):
        with open(path, "rb") as handle:
            self.text = tomllib.load(handle)
        self.path = Path(path)
        self.name = self.text.get("name", self.path.stem)
        traffic = self.text.get("traffic", {})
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
        self.events = list(self.text.get("events", []))
        self.lanes = list(self.text.get("lanes", []))
        for key, value in overrides.items():
            if not hasattr(self, key):
                raise ScenarioError(f"unknown setting {key}")
            current = getattr(self, key)
            setattr(self, key, json.loads(value) if isinstance(current, (list, bool)) else type(current)(value))
        if self.preamble % 4:
            raise ScenarioError("preamble must be a multiple of 4 so that frame numbers keep counting")
        self.stimulus = self.preamble + self.frames + LATENCY + 24
        if self.stimulus > MAX_FRAMES:
            raise ScenarioError(f"{self.stimulus} stimulus frames exceed the testbench limit {MAX_FRAMES}")


def random_tracks(generator, detector, count, layer_loss):
    hits = []
    for track in events.mixed_tracks(generator, detector, count):
        chips = events.track_chips(detector, track)
        hits.extend((l, p) for l, p in chips if generator.random() >= layer_loss)
    return hits


def build_traffic(scenario, detector):
    generator = np.random.default_rng(scenario.seed)
    low, high = scenario.tracks
    payloads = []
    for s in range(scenario.stimulus):
        hits = events.occupancy(generator, scenario.background)
        if s >= scenario.preamble:
            for l, p in random_tracks(generator, detector, int(generator.integers(low, high + 1)),
                                      scenario.layer_loss):
                hits[l, p] = True
        frame_payloads = events.payloads(hits)
        # Bits 10 to 13 of the last link of a layer carry no chip.
        for layer in range(5):
            if generator.random() < scenario.unused_bits:
                frame_payloads[6 * layer + 5] |= int(generator.integers(1, 16)) << 10
        payloads.append(frame_payloads)
    return payloads


def timing_payload(scenario, s, extra):
    n = s - scenario.preamble
    value = extra.get(n, 0)
    if n == -1:
        value |= 1 << 12
    if n >= 0 and scenario.marker_period > 0 and n % scenario.marker_period == 0:
        value |= 1 << 13
    return value


# ---------------------------------------------------------------- events
class Plan:
    def __init__(self, scenario):
        self.scenario = scenario
        self.policy = Policy(scenario.frames)
        self.actions = []
        self.lane_settings = {}
        self.disturbances = []
        self.commits = []
        self.timing_extra = {}

    def action(self, frame, offset_ps, name, *numbers):
        numbers = list(numbers) + [0] * (6 - len(numbers))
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

    def core_reset_window(self, r, duration_ps):
        # Decisions read before the reset and due after it are flushed, and
        # frames whose slots are read during the reset are never decided. The
        # margins cover the lag of the core behind the timing pair and its
        # restart on the board counter.
        held = int(np.ceil(duration_ps / FRAME_PS))
        self.policy.loosen(r - 20, r + held + 4, NODEC_ALLOWED)
        self.policy.loosen(r - 12, r - 7, NODEC_REQUIRED)
        self.policy.loosen(r + 1, r + held - 3, NODEC_REQUIRED)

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

    def reset_event(self, event):
        frame = int(event["frame"])
        domain = event["domain"]
        duration = int(float(event.get("duration_ns", 200)) * 1000)
        offset = float(event.get("offset", 0.0)) * FRAME_PS
        access = event.get("access")
        numbers = [DOMAINS[domain], duration, 0, 0, 0, 0]
        if access:
            address = REGISTERS.address(access["register"])
            expect_error = int(bool(access.get("expect_error", False)))
            expect = int(access.get("expect_data", 0)) & 0xFFFFFFFF
            taken = int(access.get("taken_within", -1)) + 1
            if not 0 <= taken < 2 ** 20:
                raise ScenarioError(f"taken_within {taken - 1} is out of range")
            if access.get("write", False):
                numbers[2:6] = [2, address, int(access.get("data", 0)), (expect_error << 33) | (taken << 34)]
            else:
                mask = int(access.get("mask", 0xFFFFFFFF))
                numbers[2:6] = [1, address, mask, expect | (expect_error << 33) | (taken << 34)]
        self.action(frame, offset, "reset", *numbers)

        if domain == "core":
            self.core_reset_window(frame, duration)
        elif domain == "capture_left":
            self.policy.loosen(frame - LATENCY - 4, frame + DETECTION_FRAMES + RETRAIN_FRAMES, NODEC_OR_MASK)
        elif domain == "capture_right":
            self.policy.loosen(frame - LATENCY - 4, frame + DETECTION_FRAMES + RETRAIN_FRAMES, MASK_EXCUSED)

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

    def register_event(self, event):
        frame = int(event["frame"])
        offset = float(event.get("offset", 0.0)) * FRAME_PS
        address = REGISTERS.address(event["register"])
        expect_error = int(bool(event.get("expect_error", False)))
        if event["kind"] == "write":
            self.action(frame, offset, "write", address, int(event["data"]), expect_error)
        else:
            mask = int(event.get("mask", 0xFFFFFFFF))
            self.action(frame, offset, "read", address, int(event.get("expect_data", 0)), mask, expect_error)

    def commit_event(self, event, base_tables):
        frame = int(event["frame"])
        offset = float(event.get("offset", 0.0)) * FRAME_PS
        first = int(event["first_frame"])
        refused = bool(event.get("expect_error", False))
        new_tables = base_tables.copy()
        for key in ("threshold", "sharing"):
            if key in event:
                setattr(new_tables, key, int(event[key]))
        # The writes are spread over the frame so that the commit request
        # itself lands at the given offset.
        # A write of F to COMMIT_FRAME is the commit, so the shadows are
        # written a few frames ahead and the commit lands at the offset.
        self.action(frame - 4, 0, "write", REGISTERS.address("threshold"), new_tables.threshold, 0)
        self.action(frame - 3, 0, "write", REGISTERS.address("sharing"), new_tables.sharing, 0)
        self.action(frame, offset, "write", REGISTERS.address("commit_frame"), first, int(refused))
        if not refused:
            self.commits.append((first, new_tables))
        return new_tables

    def marker_event(self, event):
        self.timing_extra[int(event["frame"])] = self.timing_extra.get(int(event["frame"]), 0) | (1 << 13)


def expand_repeats(scenario):
    """Events with a repeat period recur while the run has room for them."""
    expanded = []
    for event in scenario.events:
        period = int(event.get("repeat", 0))
        room = int(event.get("repeat_room", 0))
        copies = 1
        if period > 0:
            copies = max(1, (scenario.frames - room - int(event["frame"])) // period + 1)
        for k in range(copies):
            copy = dict(event)
            copy["frame"] = int(event["frame"]) + k * period
            if "first_frame" in event:
                copy["first_frame"] = int(event["first_frame"]) + k * period
            expanded.append(copy)
    return sorted(expanded, key=lambda e: (int(e["frame"]), float(e.get("offset", 0.0))))


# ---------------------------------------------------------------- expectations
def expected_decisions(scenario, plan, payloads, road_geometry, base_tables):
    decider = model.Model(road_geometry, base_tables)
    for first, new_tables in plan.commits:
        decider.commit(first, new_tables)
    expected = []
    for n in range(scenario.frames):
        decision = decider.decide(n, payloads[n + scenario.preamble])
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
    return expected, variants


def pack(lanes):
    return (lanes[0] << 42) | (lanes[1] << 28) | (lanes[2] << 14) | lanes[3]


# ---------------------------------------------------------------- main
def prepare(scenario, out, corrupt_expected):
    road_geometry = geometry.road_geometry()
    detector = geometry.load()
    base_tables = tables.default_tables(road_geometry)

    plan = Plan(scenario)
    plan.startup()
    for entry in scenario.lanes:
        plan.lane_static(entry)
    current_tables = base_tables
    for event in expand_repeats(scenario):
        kind = event["kind"]
        if kind == "lane":
            plan.lane_event(event)
        elif kind == "reset":
            plan.reset_event(event)
        elif kind == "reference":
            plan.reference_event(event)
        elif kind in ("write", "read"):
            plan.register_event(event)
        elif kind == "commit":
            current_tables = plan.commit_event(event, current_tables)
        elif kind == "marker":
            plan.marker_event(event)
        else:
            raise ScenarioError(f"unknown event kind {kind}")

    payloads = build_traffic(scenario, detector)
    expected, variants = expected_decisions(scenario, plan, payloads, road_geometry, base_tables)
    if corrupt_expected:
        frame = next(n for n, code in enumerate(plan.policy.codes()) if code == STRICT and n > 64)
        lanes = list(expected[frame])
        lanes[1] ^= 1
        expected[frame] = tuple(lanes)
        print(f"expected word of frame {frame} lane 1 flipped on purpose")

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "links.hex", "w") as handle:
        for s in range(scenario.stimulus):
            f = s % 4
            row = [words.encode(p, f) for p in payloads[s]]
            row.append(words.encode(timing_payload(scenario, s, plan.timing_extra), f))
            row.append(words.encode(0, f))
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
                     f"resync_strict {int(scenario.resync_strict)}\n")
    summary = {
        "name": scenario.name,
        "frames": scenario.frames,
        "preamble": scenario.preamble,
        "stimulus": scenario.stimulus,
        "commits": [first for first, _ in plan.commits],
        "valid_expected": sum(1 for lanes in expected if lanes[0] & 8),
        "multiplicity_histogram": np.bincount([lanes[0] >> 9 for lanes in expected], minlength=17).tolist(),
        "policy_histogram": {str(code): plan.policy.codes().count(code) for code in sorted(set(plan.policy.codes()))},
        "variants": len(variants),
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Prepare stimulus and model expectations of one scenario")
    parser.add_argument("scenario", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--long", action="store_true", help="use the release frame count")
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE")
    parser.add_argument("--corrupt-expected", action="store_true",
                        help="flip one bit of one expected word, to show that the checker fails")
    args = parser.parse_args()

    overrides = dict(item.split("=", 1) for item in args.set)
    try:
        scenario = Scenario(args.scenario, args.long, overrides)
        summary = prepare(scenario, args.out, args.corrupt_expected)
    except (ScenarioError, RegisterError, tables.TableError, geometry.GeometryError, KeyError) as error:
        print(f"tb_prepare: {args.scenario}: {error}", file=sys.stderr)
        return 1
    print(f"tb_prepare: {summary['name']}: {summary['frames']} frames, "
          f"{summary['valid_expected']} valid decisions expected, {summary['variants']} masked variants")
    return 0


if __name__ == "__main__":
    sys.exit(main())
