#!/usr/bin/env python3
# ============================================================================
# tb_run.py  Build and run testbench scenarios, count the results
# ============================================================================

import argparse
import concurrent.futures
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

TB_COMMON = [
    "tb/common/tb_pkg.sv",
    "tb/common/serial_lane_driver.sv",
    "tb/common/serial_lane_decoder.sv",
    "tb/common/decision_checker.sv",
    "tb/common/register_port_driver.sv",
]
PRIMITIVES = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim" / "prims").glob("*.sv"))

# The PLL model locks in 2 us here instead of the assumed 50 us of the device,
# so that the preamble holds the lock and the link training.
DEFAULT_PLUSARGS = ["+pll_lock_ns=2000"]

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")
LATENCY = re.compile(r"^latency_ps (\S+) spread_ps (\S+) frames (\S+)")


# ---------------------------------------------------------------- build
RTL_DIRS = ("common", "gen", "cdc", "clocking", "link", "core", "resolver", "ctrl", "eth", "top")
RTL_FILES = os.environ.get("TB_RTL_FILES", "").split()


def rtl_files():
    """The synthesis file list, or the same rule applied to the tree."""
    files = list(RTL_FILES)
    if not files:
        packages = [str(p.relative_to(ROOT)) for d in RTL_DIRS for p in sorted((ROOT / "rtl" / d).glob("*_pkg.sv"))]
        modules = [str(p.relative_to(ROOT)) for d in RTL_DIRS for p in sorted((ROOT / "rtl" / d).glob("*.sv"))
                   if str(p.relative_to(ROOT)) not in packages]
        files = packages + modules
    if "rtl/top/l1t_top.sv" not in files:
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


def build(top, sources, out, defines, log, jobs):
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--verilate-jobs", str(jobs), "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--top-module", top, "-Mdir", str(out / "obj"), "-o", top,
               "-CFLAGS", "-O1"]
    command += [f"+define+{d}" for d in defines]
    command += sources
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    print(f"build of {top}: status {status} in {time.time() - started:.0f} s, log {log}")
    binary = out / "obj" / top
    return binary if status == 0 and binary.exists() else None


# ---------------------------------------------------------------- scenarios
def expand(case_dir, pattern, long_run):
    runs = []
    for path in sorted(case_dir.glob("*.toml")):
        with open(path, "rb") as handle:
            text = tomllib.load(handle)
        name = text.get("name", path.stem)
        if long_run is False and text.get("long_only", False):
            continue
        variants = text.get("plusarg_sets", [[]])
        if not long_run and "short_plusarg_sets" in text:
            variants = text["short_plusarg_sets"]
        if long_run and "long_sweep" in text:
            sweep = text["long_sweep"]
            variants = [[f"+pll_phase={p}", f"+clkdivf_phase={c}"]
                        for p in range(int(sweep["pll_phase"])) for c in range(int(sweep["clkdivf_phase"]))]
        for index, plusargs in enumerate(variants):
            label = name if len(variants) == 1 else f"{name}_{index}"
            if pattern and not re.search(pattern, label):
                continue
            runs.append((label, path, DEFAULT_PLUSARGS + list(text.get("plusargs", [])) + list(plusargs)))
    # Longest runs first, so that the last wave of the pool is short.
    def cost(run):
        with open(run[1], "rb") as handle:
            traffic = tomllib.load(handle).get("traffic", {})
        frames = traffic.get("long_frames", traffic.get("frames", 300)) if long_run else traffic.get("frames", 300)
        return -(int(traffic.get("preamble", 1024)) + int(frames))
    return sorted(runs, key=cost)


def run_scenario(binary, label, path, plusargs, out, long_run, corrupt, timeout, settings=()):
    directory = out / label
    directory.mkdir(parents=True, exist_ok=True)
    result = {"name": label, "passed": False, "latency": None, "reason": "", "seconds": 0.0}
    started = time.time()

    prepare = [sys.executable, str(ROOT / "tools" / "tb_prepare.py"), str(path), "--out", str(directory)]
    if long_run:
        prepare.append("--long")
    if corrupt:
        prepare.append("--corrupt-expected")
    for setting in settings:
        prepare += ["--set", setting]
    done = subprocess.run(prepare, cwd=ROOT, capture_output=True, text=True)
    (directory / "prepare.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        result["reason"] = "stimulus preparation failed: " + (done.stderr.strip().splitlines() or ["?"])[-1]
        return result
    if binary is None:
        result["reason"] = "testbench build failed"
        return result

    command = [str(binary), f"+scenario={directory}", f"+name={label}"] + plusargs
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = done.stdout + done.stderr
        status = done.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = None
    (directory / "sim.log").write_text(output)
    result["seconds"] = time.time() - started

    lines = [line.strip() for line in output.splitlines() if line.strip()]
    closing = [CLOSING.match(line) for line in lines]
    closing = [m for m in closing if m]
    for line in lines:
        match = LATENCY.match(line)
        if match:
            result["latency"] = float(match.group(1))
    if status is None:
        result["reason"] = f"timed out after {timeout} s"
    elif not closing:
        result["reason"] = f"no closing line (exit status {status})"
    elif status != 0:
        result["reason"] = f"exit status {status}"
    elif int(closing[-1].group(2)) != 0 or int(closing[-1].group(1)) == 0:
        failures = [line for line in lines if " FAIL " in line]
        result["reason"] = failures[0] if failures else "failed"
    else:
        result["passed"] = True
    return result


# ---------------------------------------------------------------- top level
def top(args):
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    binary = None
    try:
        sources = TB_COMMON + rtl_files() + PRIMITIVES + args.extra_sources + ["tb/top/tb_top.sv"]
        defines = [f"TB_REGISTER_PORT={args.register_port}"] if args.register_port else []
        binary = build("tb_top", sources, out / "build", defines, out / "build.log", args.build_jobs)
    except FileNotFoundError as error:
        print(f"build of tb_top: {error}")

    runs = expand(ROOT / args.cases, args.filter, args.long)
    if not runs:
        print("no scenario selected")
        print("0 passed, 1 failed")
        return 1
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_scenario, binary, label, path, plusargs, out, args.long,
                               label == args.corrupt, args.timeout)
                   for label, path, plusargs in runs]
        for future in futures:
            results.append(future.result())
    results.sort(key=lambda r: r["name"])

    # Latency must agree across scenarios
    timed = [r for r in results if r["latency"] is not None]
    if timed:
        reference = min(timed, key=lambda r: r["name"])
        if any(r["name"] == "tracks_background" for r in timed):
            reference = next(r for r in timed if r["name"] == "tracks_background")
        for r in timed:
            if abs(r["latency"] - reference["latency"]) > LATENCY_TOLERANCE_PS:
                r["passed"] = False
                r["reason"] = (r["reason"] + "; " if r["reason"] else "") + \
                    f"latency {r['latency']:.1f} ps differs from {reference['name']} ({reference['latency']:.1f} ps)"

    # Specification, section 9: first bit of frame N on the timing pair to the
    # first bit of its decision at the output pins, 16 frames.
    for r in timed:
        frames = r["latency"] / FRAME_PS
        if not LATENCY_FRAMES <= frames < LATENCY_FRAMES + 1:
            r["passed"] = False
            r["reason"] = (r["reason"] + "; " if r["reason"] else "") + \
                f"pin-to-pin latency {frames:.4f} frames is not {LATENCY_FRAMES}"

    width = max(len(r["name"]) for r in results)
    for r in results:
        latency = f"{r['latency'] / FRAME_PS:8.4f} frames" if r["latency"] is not None else "      no latency"
        print(f"{r['name']:<{width}}  {'PASS' if r['passed'] else 'FAIL'}  {latency}  "
              f"{r['seconds']:6.0f} s  {r['reason']}")
    passed = sum(r["passed"] for r in results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


# ---------------------------------------------------------------- unit benches
FAILURE_COUNT = re.compile(r": (\d+) failures$")


def run_bench(binary, label, plusargs, out, expect_failure, planted="", clean_failures=0):
    result = {"name": label, "passed": False, "latency": None, "reason": "", "seconds": 0.0}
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
    if status is None:
        result["reason"] = "timed out"
    elif status != 0 or not closing:
        result["reason"] = f"no closing line (exit status {status})"
    counts = [int(m.group(1)) for m in (FAILURE_COUNT.search(line) for line in lines) if m]
    result["failures"] = counts[-1] if counts else None
    if status is None or status != 0 or not closing:
        pass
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
        jobs += [("tb_front_end", rtl + ["tb/unit/tb_front_end.sv"]),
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
            results.append({"name": label, "passed": False, "reason": "vector preparation failed", "seconds": 0})
            continue
        result = run_bench(binaries.get(top), label, plusargs, out, bool(planted), planted, clean.get(top) or 0)
        if not planted:
            clean[top] = result.get("failures")
        results.append(result)
    width = max(len(r["name"]) for r in results)
    for r in results:
        print(f"{r['name']:<{width}}  {'PASS' if r['passed'] else 'FAIL'}  {r['seconds']:5.1f} s  {r['reason']}")
    passed = sum(r["passed"] for r in results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


# ---------------------------------------------------------------- netlist
def gate(args):
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    binary = None
    missing = [p for p in (args.netlist, args.cells) if not Path(p).exists()]
    if missing:
        print("gate run: missing " + ", ".join(missing))
    else:
        cells = Path(args.cells)
        sources = TB_COMMON + ["-I" + str(cells.parent), str(cells), args.netlist] + PRIMITIVES + ["tb/top/tb_top.sv"]
        binary = build("tb_top", sources, out / "build", ["TB_GATE"], out / "build.log", args.build_jobs)
    label = "gate_tracks_background"
    result = run_scenario(binary, label, ROOT / "tests/cases/top/tracks_background.toml",
                          DEFAULT_PLUSARGS, out, False, False, args.timeout,
                          ["frames=60", "startup_reset=false"])
    print(f"{label}  {'PASS' if result['passed'] else 'FAIL'}  {result['reason']}")
    print(f"{int(result['passed'])} passed, {int(not result['passed'])} failed")
    return 0 if result["passed"] else 1


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "gate":
        parser = argparse.ArgumentParser(description="Smoke test of the synthesized netlist")
        parser.add_argument("mode")
        parser.add_argument("--netlist", required=True)
        parser.add_argument("--cells", required=True)
        parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD", "build"), "tb", "gate"))
        parser.add_argument("--build-jobs", type=int, default=15)
        parser.add_argument("--timeout", type=int, default=14400)
        return gate(parser.parse_args())
    if len(sys.argv) > 1 and sys.argv[1] == "unit":
        parser = argparse.ArgumentParser(description="Build and run the unit benches")
        parser.add_argument("mode")
        parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD", "build"), "tb", "unit"))
        return unit(parser.parse_args())

    parser = argparse.ArgumentParser(description="Build and run the top-level testbench scenarios")
    parser.add_argument("--cases", default="tests/cases/top")
    parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD", "build"), "tb"))
    parser.add_argument("--long", action="store_true")
    parser.add_argument("--filter", default="")
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument("--build-jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--register-port", default=os.environ.get("TB_REGISTER_PORT", "dut.control"))
    parser.add_argument("--corrupt", default="", help="scenario whose expectation gets one flipped bit")
    parser.add_argument("--extra-sources", nargs="*", default=[], help="further simulation models")
    args = parser.parse_args()
    return top(args)


if __name__ == "__main__":
    sys.exit(main())
