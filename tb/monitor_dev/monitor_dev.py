#!/usr/bin/env python3
# ============================================================================
# monitor_dev.py  Monitoring testbench stimulus and check against the model
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))

from l1t import dump, geometry, model, tables  # noqa: E402

LINKS = 30
MONITOR_LINKS = 33
CHUNK_LINKS = 11
PAYLOAD_BITS = 14
LANES = 7
ROUND = 24
RECORD_FRAMES = 170
LIVE_FRAMES = 600
FIRST_FRAME = 0xFFFFFC00
PATTERN_LENGTH = 5
CASES = ("background_2", "noisy_layer", "background_5")

# Unlocked links of the live sequence: link, first frame, last frame
UNLOCKED = ((7, 100, 139), (22, 400, 459), (3, 250, 251), (16, 590, 599))

STATUS_ADDRESS = 0x10
STATUS_ACCESS = 0x11
STATUS_VALUE = 0x12
STATUS_IN_RESET = 0x13
STATUS_PENDING = 0x14

RATE_BASE, RATE_WINDOW, RATE_STATUS, RATE_END = 0x3000, 0x3800, 0x3801, 0x3802
PLAY_BASE, PLAY_START, PLAY_CONFIG, PLAY_STOP, PLAY_STATUS = 0x4000, 0x7F00, 0x7F01, 0x7F02, 0x7F03
SPY_BASE, SPY_DECISIONS = 0x8000, 0xA000
SPY_CONTROL, SPY_CONFIG, SPY_STATUS, SPY_LAST = 0xBF00, 0xBF01, 0xBF02, 0xBF03


def frame_add(frame, step):
    return (frame + step) & 0xFFFFFFFF


def frame_diff(a, b):
    """a - b as a signed 32-bit distance"""
    d = (a - b) & 0xFFFFFFFF
    return d - (1 << 32) if d & 0x80000000 else d


def pack_lanes(lanes):
    return sum(int(lane) << (14 * k) for k, lane in enumerate(lanes))


# ---------------------------------------------------------------- stimulus data
class Stimulus:
    def __init__(self, seed=1):
        road_geometry = geometry.road_geometry()
        self.decider = model.Model(road_geometry, tables.default_tables(road_geometry))
        root = Path(__file__).resolve().parents[2] / "tests" / "cases" / "events"
        frames = []
        for case in CASES:
            frames += dump.read(root / f"{case}.txt")
        self.live = [list(f["links"]) for f in frames[:LIVE_FRAMES]]
        self.live_locked = [[True] * LINKS for _ in range(LIVE_FRAMES)]
        for link, first, last in UNLOCKED:
            for i in range(first, last + 1):
                self.live_locked[i][link] = False

        # Pattern frames come from the track case without background, with
        # random words on links 30 to 32, which a 30-link image never plays.
        generator = np.random.default_rng(seed)
        tracks = dump.read(root / "background_0.txt")
        self.pattern = []
        for i in range(PATTERN_LENGTH):
            extra = [int(v) for v in generator.integers(0, 1 << PAYLOAD_BITS, size=MONITOR_LINKS - LINKS)]
            self.pattern.append(list(tracks[10 + i]["links"]) + extra)
        self._decisions = {}

    def decision(self, key, payloads, locked):
        if key not in self._decisions:
            self._decisions[key] = self.decider.decide(0, payloads[:LINKS], locked)
        return self._decisions[key]

    def live_frame(self, frame):
        i = ((frame - FIRST_FRAME) & 0xFFFFFFFF) % LIVE_FRAMES
        return i, self.live[i], self.live_locked[i]

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / "live.hex", "w") as live, open(directory / "live_lanes.hex", "w") as lanes:
            for i in range(LIVE_FRAMES):
                word = sum(p << (PAYLOAD_BITS * n) for n, p in enumerate(self.live[i]))
                word |= sum(int(b) << (420 + n) for n, b in enumerate(self.live_locked[i]))
                live.write(f"{word:0113x}\n")
                d = self.decision(("live", i), self.live[i], self.live_locked[i])
                lanes.write(f"{pack_lanes(d.lanes):014x}\n")
        with open(directory / "pattern.hex", "w") as pattern, \
                open(directory / "pattern_lanes.hex", "w") as lanes:
            for i in range(RECORD_FRAMES):
                words = self.pattern[i] if i < PATTERN_LENGTH else [0] * MONITOR_LINKS
                pattern.write(f"{sum(p << (PAYLOAD_BITS * n) for n, p in enumerate(words)):0116x}\n")
                lanes_word = 0
                if i < PATTERN_LENGTH:
                    lanes_word = pack_lanes(self.decision(("pattern", i), words, [True] * LINKS).lanes)
                lanes.write(f"{lanes_word:014x}\n")


# ---------------------------------------------------------------- dump
class Run:
    def __init__(self, path):
        self.rings = {}
        self.taps = {}
        self.played = []
        self.decisions = {}
        self.decision_writes = []
        self.accepts = []
        self.accesses = []
        self.marks = []
        self.events = {}
        for line in open(path):
            fields = line.split()
            kind = fields[0]
            if kind == "ring":
                self.rings[int(fields[1], 16)] = (int(fields[2]), int(fields[3], 16))
            elif kind == "tap":
                self.taps[int(fields[1], 16)] = (int(fields[2], 16), int(fields[3], 16))
            elif kind == "play":
                self.played.append(int(fields[1], 16))
            elif kind == "decision":
                self.decisions[int(fields[1], 16)] = int(fields[2], 16)
                self.decision_writes.append({"frame": int(fields[1], 16), "lanes": int(fields[2], 16),
                                             "core_frame": int(fields[3], 16), "phase": int(fields[4])})
            elif kind == "accept":
                self.accepts.append({"core_frame": int(fields[1], 16), "type": int(fields[2]),
                                     "frame": int(fields[3], 16), "phase": int(fields[4])})
            elif kind == "access":
                port, write, address, wdata, rdata, error, requested, answered = fields[1:]
                self.accesses.append({
                    "index": len(self.accesses), "port": int(port), "write": int(write),
                    "address": int(address, 16), "wdata": int(wdata, 16), "rdata": int(rdata, 16),
                    "error": int(error), "requested": int(requested, 16), "answered": int(answered, 16),
                    "mark": self.marks[-1][0] if self.marks else ""})
            elif kind == "event":
                self.events[fields[1]] = int(fields[2], 16)
            elif kind == "mark":
                self.marks.append((fields[1], int(fields[2], 16), len(self.accesses)))

    def section(self, name):
        for i, (mark, _, first) in enumerate(self.marks):
            if mark == name:
                last = self.marks[i + 1][2] if i + 1 < len(self.marks) else len(self.accesses)
                return self.accesses[first:last]
        raise SystemExit(f"dump has no section {name}")

    def section_frames(self, name):
        """Core frames of the mark of a section and of the mark after it"""
        for i, (mark, frame, _) in enumerate(self.marks):
            if mark == name and i + 1 < len(self.marks):
                return frame, self.marks[i + 1][1]
        raise SystemExit(f"dump has no closed section {name}")


class Check:
    def __init__(self):
        self.failures = []
        self.counts = {}

    def expect(self, condition, text):
        if not condition:
            self.failures.append(text)
        return condition

    def count(self, name, step=1):
        self.counts[name] = self.counts.get(name, 0) + step


# ---------------------------------------------------------------- played frames
def played_runs(run):
    runs = []
    for frame in sorted(run.played, key=lambda f: frame_diff(f, FIRST_FRAME)):
        if runs and frame == frame_add(runs[-1][-1], 1):
            runs[-1].append(frame)
        else:
            runs.append([frame])
    return runs


def expected_payloads(stimulus, run):
    """Payload words and lock flags the slot read should take, per frame"""
    position = {}
    for frames in played_runs(run):
        for k, frame in enumerate(frames):
            position[frame] = k % PATTERN_LENGTH

    def of(frame):
        if frame in position:
            return stimulus.pattern[position[frame]][:LINKS], [True] * LINKS, ("pattern", position[frame])
        i, payloads, locked = stimulus.live_frame(frame)
        return payloads, locked, ("live", i)
    return of


def check_playback(stimulus, run, check):
    runs = played_runs(run)
    check.expect(len(runs) == 2, f"playback: {len(runs)} runs of played frames, 2 expected")
    counted = run.section("play_count")
    start = [a for a in counted if a["port"] == 1 and a["write"] and a["address"] == PLAY_START]
    reads = [a for a in counted if a["port"] == 1 and not a["write"] and a["address"] in (PLAY_START, PLAY_STATUS)]
    if runs and start:
        first = start[0]["wdata"]
        check.expect(runs[0] == [frame_add(first, k) for k in range(12)],
                     f"playback: counted run {runs[0][0]:08x}+{len(runs[0])}, expected {first:08x}+12")
        start_read = [a for a in reads if a["address"] == PLAY_START][-1]
        status = [a for a in reads if a["address"] == PLAY_STATUS][-1]
        check.expect(start_read["rdata"] == first, "playback: start register after a counted run")
        check.expect(status["rdata"] >> 16 == 12 and status["rdata"] & 0xF == 0b1000,
                     f"playback: status {status['rdata']:08x} after a counted run")
    looped = run.section("play_loop")
    start = [a for a in looped if a["port"] == 1 and a["write"] and a["address"] == PLAY_START]
    stop = [a for a in looped if a["port"] == 1 and a["write"] and a["address"] == PLAY_STOP]
    reads = [a for a in looped if a["port"] == 1 and not a["write"]]
    if len(runs) > 1 and start and stop:
        loop = runs[1]
        named = start[0]["wdata"]
        first_read = [a for a in reads if a["address"] == PLAY_START][-1]["rdata"]
        status = [a for a in reads if a["address"] == PLAY_STATUS][-1]["rdata"]
        check.expect(frame_diff(loop[0], named) > 0, "playback: loop started before its frame")
        check.expect(frame_diff(loop[0], start[0]["requested"]) >= 0
                     and frame_diff(loop[0], start[0]["answered"]) <= 3,
                     f"playback: loop started at {loop[0]:08x}, armed from {start[0]['requested']:08x} "
                     f"to {start[0]['answered']:08x}")
        check.expect(first_read == loop[0], "playback: start register shows the first frame played")
        check.expect(status >> 16 == len(loop) and status & 0xF == 0b0100,
                     f"playback: status {status:08x} after a stop, {len(loop)} frames played")
        check.expect(0 <= frame_diff(stop[0]["answered"], loop[-1]) <= 3,
                     "playback: last frame played not next to the stop")
        check.expect(len(loop) > 2 * PATTERN_LENGTH, "playback: loop too short to wrap")
    check.count("played frames", len(run.played))


def check_rings(stimulus, run, check, payloads_of):
    for frame, (masked, ring) in run.rings.items():
        if frame not in run.taps:
            continue
        payloads, locked, key = payloads_of(frame)
        decision = stimulus.decision(key, payloads, locked)
        expected = 0
        for layer in range(5):
            for position in range(80):
                if decision.rings[layer][position]:
                    expected |= 1 << (80 * layer + position)
        check.count("ring frames")
        if frame in run.played:
            check.count("played ring frames")
        check.expect(ring == expected, f"ring of frame {frame:08x} differs from the model ({key[0]})")
        check.expect(masked == int(not all(locked)), f"links masked of frame {frame:08x}")


def check_taps(run, check, payloads_of):
    for frame, (payload, locked_bits) in run.taps.items():
        payloads, locked, _ = payloads_of(frame)
        expected = sum((p if locked[n] else 0) << (PAYLOAD_BITS * n) for n, p in enumerate(payloads))
        expected_locked = sum(int(b) << n for n, b in enumerate(locked))
        check.count("tap frames")
        check.expect(payload == expected and locked_bits == expected_locked,
                     f"tap of frame {frame:08x} differs from the payload expected")


# ---------------------------------------------------------------- rate counters
def chip_offset(link, chip):
    """Round frame in which a chip's count is read out"""
    engine = link % CHUNK_LINKS
    half = int(chip >= LANES)
    return 2 * engine + half


def check_rates(run, check):
    tap_bits = {}
    for frame, (payload, _) in run.taps.items():
        tap_bits[frame] = payload
    played = set(run.played)

    # Epochs begin with each window write and with the end of the core reset.
    starts = []
    for a in run.accesses:
        if a["port"] == 0 and a["write"] and a["address"] == RATE_WINDOW and not a["error"]:
            starts.append((a["answered"], a["wdata"]))
    asserted = run.events.get("core_reset_assert")
    released = run.events.get("core_reset_release")
    if released is not None:
        rounds = [r for f, r in starts if frame_diff(f, released) < 0][-1]
        starts.append((released, rounds))
    starts.sort(key=lambda s: frame_diff(s[0], FIRST_FRAME))
    epochs = [{"rounds": r, "begin": f, "accesses": []} for f, r in starts]
    for a in run.accesses:
        if a["port"] != 0:
            continue
        owner = [e for e in epochs if frame_diff(a["requested"], e["begin"]) >= 0]
        if owner:
            owner[-1]["accesses"].append(a)

    def in_reset(a):
        return asserted is not None and frame_diff(a["answered"], frame_add(asserted, -2)) >= 0 \
            and frame_diff(a["requested"], frame_add(released, 4)) <= 0

    for epoch in epochs:
        rounds = epoch["rounds"]
        window = ROUND * rounds
        accesses = epoch["accesses"]
        ends = {}
        for i in range(len(accesses) - 2):
            first, middle, last = accesses[i:i + 3]
            if (first["address"], middle["address"], last["address"]) == (RATE_STATUS, RATE_END, RATE_STATUS) \
                    and not (first["error"] or middle["error"] or last["error"]) \
                    and first["rdata"] == last["rdata"] and first["rdata"] >> 31:
                number = first["rdata"] & 0x3FFFFFFF
                ends.setdefault(number, set()).add(middle["rdata"])
        origins = {frame_add(end, -ROUND * rounds * number) for number, found in ends.items() for end in found}
        if not check.expect(len(origins) == 1, f"rate window {rounds}: window ends not on one grid "
                                                f"({len(origins)} origins)"):
            continue
        origin = origins.pop()
        check.count("rate windows seen", len(ends))

        status_numbers = []
        for a in accesses:
            if a["address"] == RATE_STATUS and not a["error"] and a["rdata"] >> 31:
                status_numbers.append((a["index"], a["rdata"] & 0x3FFFFFFF))
        for a in accesses:
            address = a["address"]
            if a["write"] or not (RATE_BASE <= address < RATE_BASE + 16 * MONITOR_LINKS):
                continue
            link, chip = (address - RATE_BASE) >> 4, address & 0xF
            if chip >= PAYLOAD_BITS:
                continue
            if a["error"]:
                code = a["rdata"] & 0xFF
                earlier = [n for i, n in status_numbers if i < a["index"]]
                if code == STATUS_IN_RESET or a["error"] == 2:
                    check.expect(in_reset(a) or a["error"] == 2, f"rate read {address:04x} refused in reset "
                                                                 f"outside the reset")
                    check.count("rate reads refused in a reset")
                else:
                    check.expect(code == STATUS_PENDING and not earlier,
                                 f"rate read {address:04x} refused with {code:02x} after a complete window")
                    check.count("rate reads refused before a window")
                continue
            # The window number is that of the last window ended when the
            # read is served, and its seven low bits come with the count.
            tag, total = a["rdata"] >> 25, a["rdata"] & 0x1FFFFFF
            low = frame_diff(frame_add(a["requested"], -8), origin) // window
            high = frame_diff(frame_add(a["answered"], 8), origin) // window
            candidates = [n for n in range(max(low, 0), high + 1) if n % 128 == tag]
            if not check.expect(len(candidates) == 1, f"rate read {address:04x}: window number unclear"):
                continue
            number = candidates[0]
            end = frame_add(origin, ROUND * rounds * number)
            last = frame_add(end, chip_offset(link, chip) - ROUND)
            expected = 0
            missing = False
            for k in range(window):
                frame = frame_add(last, -k)
                if frame not in tap_bits:
                    missing = True
                    break
                expected += (tap_bits[frame] >> (PAYLOAD_BITS * link + chip)) & 1
            if not check.expect(not missing, f"rate read {address:04x} window {number}: frames not tapped"):
                continue
            check.count("rate reads checked")
            check.count("rate hits counted", expected)
            if any(frame_add(last, -k) in played for k in range(window)):
                check.count("rate reads over played frames")
            boundary = frame_diff(a["requested"], end) if frame_diff(a["requested"], end) < window else None
            if boundary is not None and abs(boundary) <= ROUND:
                check.count("rate reads within a round of a window end")
            check.expect(total == expected, f"rate read link {link} chip {chip} window {number} "
                                            f"(window {rounds} rounds): {total}, model {expected}")


# ---------------------------------------------------------------- spy
def accepted(accept):
    """Full number of the frame an accept names with its ten low bits"""
    core_frame = accept["core_frame"]
    return frame_add(core_frame, -(((core_frame & 0x3FF) - accept["frame"]) & 0x3FF))


def spy_record(accesses):
    status = [a for a in accesses if a["address"] == SPY_STATUS and not a["write"] and not a["error"]]
    last = [a for a in accesses if a["address"] == SPY_LAST and not a["write"]]
    config = [a for a in accesses if a["address"] == SPY_CONFIG and not a["write"]]
    payload = {}
    decisions = {}
    for a in accesses:
        address = a["address"]
        if a["write"] or a["port"] != 2 or a["error"]:
            continue
        if SPY_BASE <= address < SPY_DECISIONS:
            word, half = (address - SPY_BASE) >> 4, address & 0xF
            payload[word] = payload.get(word, 0) | (a["rdata"] & 0x3FFFF) << (18 * half)
        elif SPY_DECISIONS <= address < SPY_DECISIONS + 1024:
            slot, half = (address - SPY_DECISIONS) >> 2, address & 3
            decisions[slot] = decisions.get(slot, 0) | (a["rdata"] & 0x3FFFF) << (18 * half)
    return status[-1]["rdata"], last[-1]["rdata"], config[-1]["rdata"], payload, decisions


def check_spy(run, check, name, payloads_of):
    accesses = [a for a in run.section(name) if a["port"] == 2]
    status, last, config, payload, decisions = spy_record(accesses)
    state, empty, kind = status & 3, (status >> 2) & 1, (status >> 3) & 7
    age, full, index = (status >> 6) & 0x3FF, (status >> 16) & 1, status >> 24
    post = config >> 24
    if not check.expect(state == 3 and not empty, f"spy {name}: not stopped ({status:08x})"):
        return None
    held = RECORD_FRAMES if full else index + 1
    check.count("spy records read")
    for j in range(held):
        frame = frame_add(last, -j)
        ring = (index - j) % RECORD_FRAMES
        payloads, locked, _ = payloads_of(frame)
        for k in range(3):
            word = payload.get(3 * ring + k)
            if not check.expect(word is not None, f"spy {name}: word {3 * ring + k} not read"):
                return None
            links = range(CHUNK_LINKS * k, CHUNK_LINKS * (k + 1))
            expected_chunk = sum((payloads[n] if n < LINKS and locked[n] else 0) << (PAYLOAD_BITS * (n - 11 * k))
                                 for n in links)
            expected_locked = sum(int(n < LINKS and locked[n]) << (n - 11 * k) for n in links)
            chunk, locked_bits, tag = word & ((1 << 154) - 1), (word >> 154) & 0x7FF, word >> 165
            check.expect(tag == frame & 0x7FFF, f"spy {name}: frame tag of {frame:08x} chunk {k}")
            check.expect(chunk == expected_chunk and locked_bits == expected_locked,
                         f"spy {name}: payload of frame {frame:08x} chunk {k}")
        decision = decisions.get(frame & 0xFF)
        fed = run.decisions.get(frame)
        if check.expect(decision is not None and fed is not None,
                        f"spy {name}: decision of frame {frame:08x} not read or not fed"):
            check.expect(decision & ((1 << 56) - 1) == fed and (decision >> 56) & 0xFF == frame & 0xFF,
                         f"spy {name}: decision of frame {frame:08x}")
        check.count("spy frames checked")

    freeze_frame = frame_add(last, -(post + age))
    if name == "spy_command":
        check.expect(kind == 1 and age == 0, f"spy {name}: event kind {kind} age {age}")
        command = [a for a in accesses if a["write"] and a["address"] == SPY_CONTROL and a["wdata"] == 4][-1]
        check.expect(-6 <= frame_diff(freeze_frame, command["requested"]) <= 3,
                     f"spy {name}: freeze frame {freeze_frame:08x} against the command at "
                     f"{command['requested']:08x}")
    elif name == "spy_accept" or name.startswith("spy_phase_accept"):
        begin, end = run.section_frames(name)
        fired = [a for a in run.accepts if a["type"] == 5
                 and frame_diff(a["core_frame"], begin) >= 0 and frame_diff(a["core_frame"], end) <= 0]
        if not check.expect(len(fired) == 1, f"spy {name}: {len(fired)} accepts of type 5"):
            return None
        accepted_frame = accepted(fired[0])
        check.expect(kind == 2 and freeze_frame == accepted_frame,
                     f"spy {name}: freeze frame {freeze_frame:08x} (S {last:08x}, P {post}, a {age}), "
                     f"accept of {accepted_frame:08x} in tap phase {fired[0]['phase']}")
        check.expect(0 <= frame_diff(last, accepted_frame) < held, f"spy {name}: accepted frame not held")
        if name.startswith("spy_phase_accept"):
            return "accept", fired[0]["phase"]
    elif name.startswith("spy_phase_multiplicity"):
        limit = (config >> 16) & 0x1F
        armed = [a for a in accesses if a["write"] and a["address"] == SPY_CONTROL and a["wdata"] == 1][-1]
        window = [w for w in run.decision_writes if frame_diff(w["core_frame"], armed["requested"]) >= 0
                  and frame_diff(w["core_frame"], armed["answered"]) <= 0]
        above = [w for w in window if (w["lanes"] & 0x3FFF) >> 9 > limit]
        if not check.expect(window and not above,
                            f"spy {name}: {len(above)} decisions above limit {limit} while the arm was served"):
            return None
        _, end = run.section_frames(name)
        later = [w for w in run.decision_writes if frame_diff(w["core_frame"], armed["answered"]) > 0
                 and frame_diff(w["core_frame"], end) <= 0 and (w["lanes"] & 0x3FFF) >> 9 > limit]
        if not check.expect(later, f"spy {name}: no decision above limit {limit} after the arm"):
            return None
        first = later[0]
        lane0 = run.decisions.get(freeze_frame, 0) & 0x3FFF
        check.expect(kind == 4 and freeze_frame == first["frame"],
                     f"spy {name}: freeze frame {freeze_frame:08x} (S {last:08x}, P {post}, a {age}) with "
                     f"multiplicity {lane0 >> 9}, first above limit {limit} {first['frame']:08x} with "
                     f"{(first['lanes'] & 0x3FFF) >> 9} in tap phase {first['phase']}")
        return "multiplicity", first["phase"]
    elif name == "spy_multiplicity":
        armed = [a for a in accesses if a["write"] and a["address"] == SPY_CONTROL and a["wdata"] == 1][-1]
        lane0 = run.decisions.get(freeze_frame, 0) & 0x3FFF
        check.expect(kind == 4 and lane0 >> 9 > 2,
                     f"spy {name}: freeze frame {freeze_frame:08x} with multiplicity {lane0 >> 9}")
        earlier = [f for f, lanes in run.decisions.items()
                   if 0 <= frame_diff(f, frame_add(armed["answered"], -8)) < frame_diff(freeze_frame, frame_add(armed["answered"], -8))
                   and (lanes & 0x3FFF) >> 9 > 2]
        check.expect(not earlier, f"spy {name}: {len(earlier)} earlier decisions above the limit")
    return None


# ---------------------------------------------------------------- refusals and resets
def check_refusals(run, check):
    expected = [STATUS_ACCESS, STATUS_VALUE, STATUS_ADDRESS, STATUS_ADDRESS, STATUS_ACCESS, STATUS_VALUE,
                STATUS_VALUE, STATUS_VALUE, None, STATUS_PENDING, STATUS_PENDING]
    accesses = run.section("refusals")
    check.expect(len(accesses) == len(expected), "refusals: access count")
    for a, code in zip(accesses, expected):
        if code is None:
            check.expect(not a["error"], f"refusal case {a['address']:04x}: refused")
        else:
            check.expect(a["error"] == 1 and a["rdata"] == code,
                         f"refusal case {a['address']:04x}: status {a['rdata']:02x}, expected {code:02x}")
        check.count("refusal cases")
    first = run.section("control_release")
    check.expect(all(a["error"] == 1 and a["rdata"] == STATUS_IN_RESET for a in first),
                 "accesses while the core is in reset are not refused with IN_RESET")
    for a in run.accesses:
        check.expect(not (a["error"] == 1 and a["rdata"] == 0xDEADDEAD), f"access {a['address']:04x} hung")
    released = run.section("core_release")
    check.expect(all(not a["error"] or a["rdata"] == STATUS_IN_RESET for a in released),
                 "first access after the core reset")
    reset = run.section("control_reset")
    check.expect(reset and reset[0]["error"] == 2, "access in flight across a control reset")
    check.expect(all(a["error"] != 2 for a in reset[1:4]), "accesses after a control reset")


# ---------------------------------------------------------------- commands
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("stimulus", "check"))
    parser.add_argument("--dir", type=Path, required=True)
    arguments = parser.parse_args()

    stimulus = Stimulus()
    if arguments.command == "stimulus":
        stimulus.write(arguments.dir)
        return 0

    run = Run(arguments.dir / "dump.txt")
    check = Check()
    payloads_of = expected_payloads(stimulus, run)
    check_playback(stimulus, run, check)
    check_rings(stimulus, run, check, payloads_of)
    check_taps(run, check, payloads_of)
    check_rates(run, check)
    for name in ("spy_command", "spy_accept", "spy_multiplicity", "play_count"):
        check_spy(run, check, name, payloads_of)
    phases = set()
    for case in ("multiplicity_1", "multiplicity_2", "accept"):
        for band in range(3):
            fired = check_spy(run, check, f"spy_phase_{case}_{band}", payloads_of)
            if fired:
                phases.add(fired)
                check.count(f"spy {fired[0]} triggers in tap phase {fired[1]}")
    for source in ("multiplicity", "accept"):
        missing = [p for p in range(3) if (source, p) not in phases]
        check.expect(not missing, f"spy {source} triggers: tap phases {missing} not covered")
    check_refusals(run, check)

    for name, value in check.counts.items():
        print(f"{name:<44} {value}")
    kinds = {}
    for failure in check.failures:
        kind = " ".join(word for word in failure.split() if not any(c.isdigit() for c in word))
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind, number in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"{number:>6} failures: {kind}")
    for failure in check.failures[:40]:
        print(f"FAIL {failure}")
    print(f"{len(check.failures)} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
