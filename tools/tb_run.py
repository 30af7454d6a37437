#!/usr/bin/env python3
# ============================================================================
# tb_run.py  Build and run testbench scenarios, count the results
# ============================================================================

import argparse
import concurrent.futures
import fcntl
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FRAME_PS = 16 * 1.0e6 / 508.0
BIT_PS = 1.0e6 / 508.0
LATENCY_TOLERANCE_PS = 0.5 * BIT_PS
LATENCY_FRAMES = 16

# The specification gives the pin-to-pin latency as about 18.10 to 18.23
# frames, to two decimals, so a run is held to that range widened by half
# of the last digit.
PIN_LATENCY_FRAMES = (18.10, 18.23)
PIN_LATENCY_ROUNDING = 0.005

TB_COMMON = [
    "tb/common/tb_pkg.sv",
    "tb/common/serial_lane_driver.sv",
    "tb/common/serial_lane_decoder.sv",
    "tb/common/decision_checker.sv",
    "tb/common/rgmii_host.sv",
]

# The PLL model locks in 2 us here instead of the assumed 50 us of the device,
# so that the preamble holds the lock and the link training.
DEFAULT_PLUSARGS = ["+pll_lock_ns=2000"]

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")
LATENCY = re.compile(r"^latency_ps (\S+) spread_ps (\S+) frames (\S+)")
STARTED = re.compile(r"^scenario \S+: preamble ")

OUTCOMES = "tests/cases/top/expected.toml"
DEFAULT_GROUP = "default"
OUTCOME_KINDS = ("pass", "known-miss")


def primitives():
    return sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim" / "prims").glob("*.sv"))


# ---------------------------------------------------------------- build
RTL_DIRS = ("common", "gen", "cdc", "clocking", "link", "core", "resolver", "ctrl", "eth", "readout", "monitor", "top")
RTL_FILES = os.environ.get("TB_RTL_FILES", "").split()


def rtl_files():
    """The synthesis file list, or the same rule applied to the tree."""
    files = list(RTL_FILES)
    if not files:
        packages = [str(p.relative_to(ROOT)) for d in RTL_DIRS for p in sorted((ROOT / "rtl" / d).glob("*_pkg.sv"))]
        modules = [str(p.relative_to(ROOT)) for d in RTL_DIRS for p in sorted((ROOT / "rtl" / d).glob("*.sv"))
                   if str(p.relative_to(ROOT)) not in packages]
        files = packages + modules
    if not any(f.endswith("rtl/top/l1t_top.sv") for f in files):
        raise FileNotFoundError("rtl/top/l1t_top.sv is not in the RTL file list")
    missing = [f for f in files if not (ROOT / f).exists()]
    if missing:
        raise FileNotFoundError("missing RTL files: " + ", ".join(missing))
    return files


def unit_rtl_files():
    files = rtl_files()
    for folder in ("rtl/core", "rtl/resolver"):
        for path in sorted((ROOT / folder).glob("*.sv")):
            name = str(path.relative_to(ROOT))
            if name not in files:
                files.insert(files.index("rtl/top/l1t_top.sv") if "rtl/top/l1t_top.sv" in files else len(files),
                             name)
    return files


# The generated C++ of the image runs to hundreds of megabytes, half of it
# in code that runs once at start. That half is compiled without
# optimization, which shortens the build and leaves the simulation speed.
CXX_FAST = os.environ.get("TB_CXX_FAST", "-O1")
CXX_SLOW = os.environ.get("TB_CXX_SLOW", "-O0")


# Verilating the whole image takes about 18 GB, so builds of it from
# concurrent runs on one machine wait for each other instead of running
# out of memory together. TB_BUILD_LOCK names a lock file shared with other
# checkouts.
BUILD_LOCK = Path(os.environ.get("TB_BUILD_LOCK",
                                 ROOT / os.environ.get("BUILD", "build") / "tb" / "image_build.lock"))


def build(top, sources, out, defines, log, jobs, exclusive=False, options=()):
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--verilate-jobs", str(jobs), "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--top-module", top, "-Mdir", str(out / "obj"), "-o", top,
               "-MAKEFLAGS", f"OPT_FAST={CXX_FAST}", "-MAKEFLAGS", f"OPT_GLOBAL={CXX_FAST}",
               "-MAKEFLAGS", f"OPT_SLOW={CXX_SLOW}"]
    command += list(options)
    command += [f"+define+{d}" for d in defines]
    command += sources
    started = time.time()
    BUILD_LOCK.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle, open(BUILD_LOCK, "a") as lock:
        if exclusive:
            fcntl.flock(lock, fcntl.LOCK_EX)
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    print(f"build of {top}: status {status} in {time.time() - started:.0f} s, log {log}", flush=True)
    if status != 0:
        errors = [line.rstrip() for line in open(log, errors="replace") if line.startswith("%Error")]
        for line in errors[:3]:
            print(f"    {line}")
    binary = out / "obj" / top
    return binary if status == 0 and binary.exists() else None


# ---------------------------------------------------------------- expected outcomes
class OutcomeError(Exception):
    pass


def load_outcomes(path, section):
    """Listed outcome and reason of every scenario or bench of one section."""
    if not path.exists():
        raise OutcomeError(f"{path.relative_to(ROOT)} does not exist")
    try:
        with open(path, "rb") as handle:
            text = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise OutcomeError(f"{path.relative_to(ROOT)}: {error}") from error
    table = text.get(section)
    if not isinstance(table, dict) or not table:
        raise OutcomeError(f"{path.relative_to(ROOT)} has no [{section}] table")

    outcomes = {}
    for name, entry in table.items():
        if isinstance(entry, str):
            entry = {"outcome": entry}
        if not isinstance(entry, dict) or set(entry) - {"outcome", "reason"}:
            raise OutcomeError(f"[{section}] {name}: only outcome and reason may be given")
        outcome = entry.get("outcome")
        reason = str(entry.get("reason", "")).strip()
        if outcome not in OUTCOME_KINDS:
            raise OutcomeError(f"[{section}] {name}: outcome {outcome!r} is not one of {', '.join(OUTCOME_KINDS)}")
        if outcome == "known-miss" and not reason:
            raise OutcomeError(f"[{section}] {name}: a known miss needs its reason")
        outcomes[name] = (outcome, reason)
    return outcomes


def judge(results, outcomes, complete):
    """Mark each result pass, known miss or unexpected, and find stale entries."""
    for r in results:
        listed = next((outcomes[key] for key in r["keys"] if key in outcomes), None)
        r["listed"] = listed
        if not r["ran"]:
            r["verdict"] = "FAIL"
            r["detail"] = "could not run: " + r["reason"]
        elif listed is None:
            r["verdict"] = "FAIL"
            r["detail"] = ("no expected outcome listed, it " + ("passed" if r["passed"] else "failed: " + r["reason"]))
        elif listed[0] == "pass":
            r["verdict"] = "PASS" if r["passed"] else "FAIL"
            r["detail"] = r["reason"]
        elif r["passed"]:
            r["verdict"] = "FAIL"
            r["detail"] = "passed, but is listed as a known miss"
        else:
            r["verdict"] = "MISS"
            r["detail"] = r["reason"]

    stale = []
    if complete:
        names = {r["name"] for r in results} | {r["family"] for r in results}
        stale = sorted(name for name in outcomes if name not in names and name not in LONG_ONLY)
    return stale


def report(results, stale, columns, source):
    width = max([len(r["name"]) for r in results] + [8])
    for r in results:
        fields = [f"{r['name']:<{width}}", f"{r['verdict']:<4}"] + [column(r) for column in columns]
        print("  ".join(fields + [r["detail"]]).rstrip())
    for name in stale:
        print(f"{name:<{width}}  FAIL  listed in {source} but not run")

    misses = [r for r in results if r["verdict"] == "MISS"]
    for r in misses:
        print(f"known miss {r['name']}: {r['listed'][1]}")
    passed = sum(r["verdict"] == "PASS" for r in results)
    failed = sum(r["verdict"] == "FAIL" for r in results) + len(stale)
    print(f"{len(misses)} known {'miss' if len(misses) == 1 else 'misses'}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def refuse(message):
    print(message)
    print("0 passed, 1 failed")
    return 1


# ---------------------------------------------------------------- scenarios
# Scenarios that only release runs hold, which a short run leaves out
LONG_ONLY = set()


def expand(case_dir, pattern, long_run):
    runs = []
    for path in sorted(case_dir.glob("*.toml")):
        if path.name == Path(OUTCOMES).name:
            continue
        with open(path, "rb") as handle:
            text = tomllib.load(handle)
        name = text.get("name", path.stem)
        if long_run is False and text.get("long_only", False):
            LONG_ONLY.add(name)
            continue
        variants = text.get("plusarg_sets", [[]])
        if not long_run and "short_plusarg_sets" in text:
            variants = text["short_plusarg_sets"]
        if long_run and "long_sweep" in text:
            sweep = text["long_sweep"]
            variants = [[f"+pll_phase={p}", f"+clkdivf_phase={c}"]
                        for p in range(int(sweep["pll_phase"])) for c in range(int(sweep["clkdivf_phase"]))]
        # A variant may replace keys of the traffic table, one table per
        # variant, which stimulus preparation then applies.
        traffic_sets = text.get("traffic_sets", [{}] * len(variants))
        swept = long_run and "long_sweep" in text
        if not isinstance(traffic_sets, list) or len(traffic_sets) != len(variants) or \
                not all(isinstance(t, dict) for t in traffic_sets) or (swept and "traffic_sets" in text):
            raise ValueError(f"{path.name}: traffic_sets must be a list of one table per variant "
                             f"({len(variants)} here), and a long sweep takes none")

        # A scenario that moves the timing word names its own latency group,
        # one for all its variants or one per variant.
        groups = text.get("latency_group", DEFAULT_GROUP)
        if isinstance(groups, str):
            groups = [groups] * len(variants)
        if not isinstance(groups, list) or len(groups) != len(variants) or \
                not all(isinstance(g, str) and g for g in groups):
            raise ValueError(f"{path.name}: latency_group must be a name or a list of one name per variant "
                             f"({len(variants)} here)")
        for index, plusargs in enumerate(variants):
            label = name if len(variants) == 1 else f"{name}_{index}"
            if pattern and not re.search(pattern, label):
                continue
            traffic = dict(text.get("traffic", {}), **traffic_sets[index])
            frames = traffic.get("long_frames", traffic.get("frames", 300)) if long_run else traffic.get("frames", 300)
            cost = int(traffic.get("preamble", 1024)) + int(frames)
            # Long sweeps number their variants differently, so only the
            # scenario's own entry applies to them.
            keys = [name] if long_run and len(variants) > 1 else [label, name]
            runs.append({"label": label, "family": name, "keys": keys, "path": path, "cost": cost,
                         "group": groups[index], "traffic": traffic_sets[index],
                         "plusargs": DEFAULT_PLUSARGS + list(text.get("plusargs", [])) + list(plusargs)})
    # Longest runs first, so that the last wave of the pool is short.
    return sorted(runs, key=lambda run: -run["cost"])


def new_result(label, family, keys=None, group=DEFAULT_GROUP):
    return {"name": label, "family": family, "keys": keys or [label, family], "ran": False, "passed": False,
            "latency": None, "reason": "", "seconds": 0.0, "group": group}


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(v) for v in value) + "]"
    return '"' + str(value).replace("\\", "\\\\").replace('"', '\\"') + '"'


def prepare_scenario(run, out, long_run, corrupt, settings=()):
    """Stimulus and expectations of one run, or the reason they are missing."""
    directory = out / run["label"]
    directory.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(ROOT / "tools" / "tb_prepare.py"), str(run["path"]), "--out", str(directory)]
    if long_run:
        command.append("--long")
    if corrupt:
        command.append("--corrupt-expected")
    for setting in settings:
        command += ["--set", setting]
    for key, value in run.get("traffic", {}).items():
        command += ["--traffic", f"{key}={toml_value(value)}"]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (directory / "prepare.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        return "stimulus preparation failed: " + (done.stderr.strip().splitlines() or ["?"])[-1]
    return ""


def simulate_scenario(binary, run, out, timeout, problem):
    label = run["label"]
    directory = out / label
    result = new_result(label, run["family"], run.get("keys"), run.get("group", DEFAULT_GROUP))
    if problem:
        result["reason"] = problem
        return result
    if binary is None:
        result["reason"] = "testbench build failed"
        return result

    started = time.time()
    command = [str(binary), f"+scenario={directory}", f"+name={label}"] + run["plusargs"]
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = done.stdout + done.stderr
        status = done.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = None
    (directory / "sim.log").write_text(output)
    result["seconds"] = time.time() - started

    lines = [line.strip() for line in output.splitlines() if line.strip()]
    closing = [m for m in (CLOSING.match(line) for line in lines) if m]
    failures = [line for line in lines if " FAIL " in line or line.startswith("%Error") or "%Fatal" in line]
    for line in lines:
        match = LATENCY.match(line)
        if match:
            result["latency"] = float(match.group(1))

    # A run that never reached its scenario did not test the design.
    result["ran"] = status is not None and any(STARTED.match(line) for line in lines)
    if status is None:
        result["reason"] = f"timed out after {timeout} s"
    elif not result["ran"]:
        result["reason"] = f"the testbench stopped before the scenario started (exit status {status})" + \
            (f": {failures[0]}" if failures else "")
    elif not closing or status != 0:
        result["reason"] = f"stopped early, exit status {status}" + (f": {failures[0]}" if failures else "")
    elif int(closing[-1].group(2)) != 0 or int(closing[-1].group(1)) == 0:
        result["reason"] = failures[0] if failures else "failed"
    else:
        result["passed"] = True
    return result


def latency_checks(results):
    timed = [r for r in results if r["latency"] is not None]
    if not timed:
        return

    # Latency must agree within each group. The timing word phase sets the
    # pin-to-pin figure, so a scenario that moves it is compared only with
    # those in its own group.
    for group in sorted({r["group"] for r in timed}):
        members = [r for r in timed if r["group"] == group]
        reference = next((r for r in members if r["name"] == "tracks_background"),
                         min(members, key=lambda r: r["name"]))
        for r in members:
            if abs(r["latency"] - reference["latency"]) > LATENCY_TOLERANCE_PS:
                r["passed"] = False
                r["reason"] = (r["reason"] + "; " if r["reason"] else "") + \
                    f"latency {r['latency']:.1f} ps differs from {reference['name']} ({reference['latency']:.1f} ps)"

    # The checker holds every decision to L = 16 board frames through the
    # frame number of its word. At the pins the timing word, its
    # deserialization and the output serializer add the rest, which depends
    # on the timing word's bit offset after the start-up alignment and on
    # the sampling point, and the specification bounds the sum.
    low = PIN_LATENCY_FRAMES[0] - PIN_LATENCY_ROUNDING
    high = PIN_LATENCY_FRAMES[1] + PIN_LATENCY_ROUNDING
    for r in timed:
        frames = r["latency"] / FRAME_PS
        if not low <= frames <= high:
            r["passed"] = False
            r["reason"] = (r["reason"] + "; " if r["reason"] else "") + \
                f"pin-to-pin latency {frames:.4f} frames is outside {low:.3f} to {high:.3f}"


# ---------------------------------------------------------------- coverage
# Line coverage is collected from the RTL only. The testbench and the
# primitive models are left out of the instrumentation, which keeps the
# build and the runs close to the plain ones.
COVERAGE_FILE = "coverage.dat"
COVERAGE_CONFIG = """`verilator_config
coverage_off -file "tb/*"
coverage_off -file "sim/*"
"""


def coverage_options(out):
    config = out / "build" / "coverage.vlt"
    config.parent.mkdir(parents=True, exist_ok=True)
    config.write_text(COVERAGE_CONFIG)
    return ["--coverage-line", str(config)]


# ---------------------------------------------------------------- top level
def top(args):
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    try:
        outcomes = load_outcomes(ROOT / args.outcomes, "top")
        runs = expand(ROOT / args.cases, args.filter, args.long)
    except (OutcomeError, OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        return refuse(f"scenarios: {error}")
    if not runs:
        return refuse("no scenario selected")

    # Each run writes its own coverage file, because every run starts in the
    # checkout and would otherwise overwrite logs/coverage.dat.
    options = []
    if args.coverage:
        options = coverage_options(out)
        (out / "coverage_runs.txt").write_text("".join(run["label"] + "\n" for run in runs))
        for run in runs:
            data = out / run["label"] / COVERAGE_FILE
            data.unlink(missing_ok=True)
            run["plusargs"] = run["plusargs"] + [f"+verilator+coverage+file+{data}"]

    # The build and the stimulus preparation overlap, because the build
    # spends most of its time in one Verilator process.
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=1 + args.jobs) as pool:
        try:
            sources = TB_COMMON + rtl_files() + primitives() + args.extra_sources + ["tb/top/tb_top.sv"]
            defines = list(args.defines)
            if args.binary:
                building = pool.submit(lambda: Path(args.binary).resolve() if Path(args.binary).exists() else None)
            else:
                building = pool.submit(build, "tb_top", sources, out / "build", defines, out / "build.log",
                                       args.build_jobs, True, options)
        except FileNotFoundError as error:
            print(f"build of tb_top: {error}")
            building = None
        problems = {run["label"]: pool.submit(prepare_scenario, run, out, args.long, run["label"] == args.corrupt)
                    for run in runs}
        problems = {label: future.result() for label, future in problems.items()}
        binary = building.result() if building is not None else None

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate_scenario, binary, run, out, args.timeout, problems[run["label"]])
                   for run in runs]
        results = sorted((future.result() for future in futures), key=lambda r: r["name"])
    latency_checks(results)

    stale = judge(results, outcomes, complete=not args.filter and not args.long)

    def latency(r):
        return f"{r['latency'] / FRAME_PS:8.4f} frames" if r["latency"] is not None else "      no latency"

    def seconds(r):
        return f"{r['seconds']:5.0f} s"

    groups = max(len(r["group"]) for r in results)

    def group(r):
        return f"{r['group']:<{groups}}"

    status = report(results, stale, [latency, group, seconds], args.outcomes)
    print(f"wall time {time.time() - started:.0f} s")
    return status


# ---------------------------------------------------------------- unit benches
FAILURE_COUNT = re.compile(r": (\d+) failures$")


def run_bench(binary, label, plusargs, out, expect_failure, planted="", clean_failures=0):
    result = new_result(label, label)
    if binary is None:
        result["reason"] = "bench build failed"
        return result
    started = time.time()
    try:
        done = subprocess.run([str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=1800)
        output, status = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, status = "", None
    (out / f"{label}.log").write_text(output)
    result["seconds"] = time.time() - started
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    closing = [m for m in (CLOSING.match(line) for line in lines) if m]
    failures = [line for line in lines if " FAIL " in line]
    counts = [int(m.group(1)) for m in (FAILURE_COUNT.search(line) for line in lines) if m]
    result["failures"] = counts[-1] if counts else None

    result["ran"] = status == 0 and bool(closing)
    if status is None:
        result["reason"] = "timed out"
    elif not result["ran"]:
        result["reason"] = f"no closing line (exit status {status})"
    elif expect_failure:
        # The planted fault must add a failure of its own, named by its frame.
        hits = [line for line in failures if planted and re.search(planted + r"\b", line)]
        added = result["failures"] is not None and result["failures"] > clean_failures
        result["passed"] = bool(hits) and added
        result["reason"] = ("caught: " + hits[0]) if result["passed"] else "the planted fault was not caught"
    else:
        result["passed"] = int(closing[-1].group(2)) == 0 and int(closing[-1].group(1)) > 0
        result["reason"] = "" if result["passed"] else (failures[0] if failures else "failed")
    return result


def unit(args):
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    try:
        outcomes = load_outcomes(ROOT / args.outcomes, "unit")
    except OutcomeError as error:
        return refuse(f"unit benches: {error}")

    vectors, flipped = out / "vectors", out / "vectors_flipped"
    scenario, scenario_flipped = out / "loopback", out / "loopback_flipped"
    prepared = True
    for command in (
        ["tools/tb_unit_vectors.py", "--out", str(vectors)],
        ["tools/tb_unit_vectors.py", "--out", str(flipped), "--corrupt-expected"],
        ["tools/tb_prepare.py", "tests/cases/top/tracks_background.toml", "--out", str(scenario)],
        ["tools/tb_prepare.py", "tests/cases/top/tracks_background.toml", "--out", str(scenario_flipped),
         "--corrupt-expected"],
    ):
        done = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True)
        print(done.stdout.strip() or done.stderr.strip())
        prepared = prepared and done.returncode == 0

    common = ["tb/common/tb_pkg.sv", "tb/common/serial_lane_driver.sv", "tb/common/serial_lane_decoder.sv",
              "tb/common/decision_checker.sv"]
    binaries = {}
    try:
        rtl = unit_rtl_files()
    except FileNotFoundError as error:
        print(f"unit benches: {error}")
        rtl = None
    jobs = [("tb_loopback", common + ["tb/unit/tb_loopback.sv"])]
    if rtl is not None:
        jobs += [("tb_front_end", rtl + primitives() + ["tb/unit/tb_front_end.sv"]),
                 ("tb_resolver", rtl + ["tb/unit/tb_resolver.sv"])]
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        futures = {top: pool.submit(build, top, sources, out / top, [], out / f"{top}.build.log", 5)
                   for top, sources in jobs}
        for top, future in futures.items():
            binaries[top] = future.result()

    benches = [
        ("loopback_ideal", "tb_loopback", [f"+scenario={scenario}"], ""),
        ("loopback_flipped_bit", "tb_loopback", [f"+scenario={scenario_flipped}", f"+device={scenario}"], "frame 65"),
        ("loopback_late_frame", "tb_loopback", [f"+scenario={scenario}", "+late_frames=1"], "frame 10"),
        ("loopback_invalid_word", "tb_loopback", [f"+scenario={scenario}", "+invalid_frame=100"], "frame 100"),
        ("front_end", "tb_front_end", [f"+vectors={vectors}"], ""),
        ("front_end_flipped_bit", "tb_front_end", [f"+vectors={flipped}"], "frame 48"),
        ("resolver", "tb_resolver", [f"+vectors={vectors}"], ""),
        ("resolver_flipped_bit", "tb_resolver", [f"+vectors={flipped}"], "frame 48"),
    ]
    results = []
    clean = {}
    for label, top, plusargs, planted in benches:
        if not prepared:
            result = new_result(label, label)
            result["reason"] = "vector preparation failed"
            results.append(result)
            continue
        result = run_bench(binaries.get(top), label, plusargs, out, bool(planted), planted, clean.get(top) or 0)
        if not planted:
            clean[top] = result.get("failures")
        results.append(result)

    stale = judge(results, outcomes, complete=True)
    return report(results, stale, [lambda r: f"{r['seconds']:5.1f} s"], args.outcomes)


# ---------------------------------------------------------------- netlist
def gate(args):
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    binary = None
    missing = [p for p in [args.netlist] + args.cells if not Path(p).exists()]
    if missing:
        print("gate run: missing " + ", ".join(missing))
    else:
        folders = sorted({"-I" + str(Path(cells).parent) for cells in args.cells})
        sources = TB_COMMON + folders + args.cells + [args.netlist] + primitives() + ["tb/top/tb_top.sv"]
        binary = build("tb_top", sources, out / "build", ["TB_GATE"], out / "build.log", args.build_jobs, True,
                       ["-Wno-SPECIFYIGN"])
    run = {"label": "gate_tracks_background", "family": "gate_tracks_background",
           "path": ROOT / "tests/cases/top/tracks_background.toml", "plusargs": DEFAULT_PLUSARGS}
    problem = prepare_scenario(run, out, False, False, ["frames=60", "startup_reset=false"])
    result = simulate_scenario(binary, run, out, args.timeout, problem)
    print(f"{run['label']}  {'PASS' if result['passed'] else 'FAIL'}  {result['reason']}")
    print(f"{int(result['passed'])} passed, {int(not result['passed'])} failed")
    return 0 if result["passed"] else 1


def main():
    outcomes_help = "expected outcome of every scenario and bench"
    if len(sys.argv) > 1 and sys.argv[1] == "gate":
        parser = argparse.ArgumentParser(description="Smoke test of the synthesized netlist")
        parser.add_argument("mode")
        parser.add_argument("--netlist", required=True)
        parser.add_argument("--cells", nargs="+", required=True, help="cell models of the netlist")
        parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD", "build"), "tb", "gate"))
        parser.add_argument("--build-jobs", type=int, default=15)
        parser.add_argument("--timeout", type=int, default=14400)
        return gate(parser.parse_args())
    if len(sys.argv) > 1 and sys.argv[1] == "unit":
        parser = argparse.ArgumentParser(description="Build and run the unit benches")
        parser.add_argument("mode")
        parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD", "build"), "tb", "unit"))
        parser.add_argument("--outcomes", default=OUTCOMES, help=outcomes_help)
        return unit(parser.parse_args())

    parser = argparse.ArgumentParser(description="Build and run the top-level testbench scenarios")
    parser.add_argument("--cases", default="tests/cases/top")
    parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD", "build"), "tb"))
    parser.add_argument("--outcomes", default=OUTCOMES, help=outcomes_help)
    parser.add_argument("--long", action="store_true")
    parser.add_argument("--filter", default="")
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument("--build-jobs", type=int, default=os.cpu_count() or 8)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--define", dest="defines", action="append", default=[],
                        help="Verilog define of the testbench build")
    parser.add_argument("--corrupt", default="", help="scenario whose expectation gets one flipped bit")
    parser.add_argument("--extra-sources", nargs="*", default=[], help="further simulation models")
    parser.add_argument("--binary", default="", help="testbench already built from the same sources")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage of the RTL, one coverage.dat a run")
    args = parser.parse_args()
    return top(args)


if __name__ == "__main__":
    sys.exit(main())
