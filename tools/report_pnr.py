#!/usr/bin/env python3
# ============================================================================
# report_pnr.py  Clock, crossing and hold report of routed runs
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "TRELLIS_IO"]
STEP_TYPES = {"clk-to-q", "routing", "logic", "setup", "hold", "source", "clk-to-clk", "clk-skew"}
STEP_KEYS = {"delay", "from", "to", "net", "sources", "type"}
FREQUENCY_TOLERANCE = 0.001
PERIOD_GRID_PS = 1.0


class ReportError(Exception):
    pass


def clock_name(event):
    """'posedge $glbnet$clk_core' -> 'clk_core'; '<async>' stays."""
    name = event.split()[-1]
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


# ---------------------------------------------------------------- routed log
# Every line after routing must match one of these, so that a message that
# nextpnr adds in a later version stops the report instead of passing by.
FLOAT = r"-?\d+\.\d+"
LOG_PATTERNS = [
    ("blank", re.compile(r"$")),
    ("clock_path", re.compile(r"Info: Critical path report for clock '(.+)' \((posedge|negedge) -> (posedge|negedge)\):$")),
    ("cross_path", re.compile(r"Info: Critical path report for cross-domain path '(.+)' -> '(.+)':$")),
    ("path_header", re.compile(r"Info:\s+type curr\s+total name$")),
    ("path_step", re.compile(rf"Info:\s+(\S+)\s+({FLOAT})\s+({FLOAT}) (Source|Net) .*$")),
    ("path_sink", re.compile(r"Info:\s{20,}Sink \S+$")),
    ("path_defined", re.compile(r"Info:\s{20,}Defined in:$")),
    ("path_source", re.compile(r"Info:\s{25,}\S+$")),
    ("path_total", re.compile(rf"Info: ({FLOAT}) ns logic, ({FLOAT}) ns routing$")),
    ("fmax", re.compile(rf"(Info|ERROR|Warning): Max frequency for clock\s+'(.+)': ({FLOAT}) MHz \((PASS|FAIL) at ({FLOAT}) MHz\)$")),
    ("max_delay", re.compile(rf"Info: Max delay (.+?)\s*-> (.+?)\s*: ({FLOAT}) ns$")),
    ("histogram", re.compile(r"Info: Slack histogram:$")),
    ("legend", re.compile(r"Info:\s+(legend: )?[*+] represents .*$")),
    ("bin", re.compile(r"Info: \[\s*-?\d+,\s*-?\d+\) \|[*+ ]*$")),
    ("hold_count", re.compile(r"Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")),
    ("hold_path", re.compile(r"(ERROR|Warning): Hold/min time violation for (clock|path) .+:$")),
    ("no_fmax", re.compile(r"Info: No Fmax available; no interior timing paths found in design\.$")),
    ("tally", re.compile(r"\d+ warnings?, \d+ errors?$")),
    ("finished", re.compile(r"Info: Program finished normally\.$")),
]


def read_log(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: cannot read log: {error}")

    ends = [n for n, line in enumerate(lines) if line == "Info: Routing complete."]
    if not ends:
        raise ReportError(f"{path}: routing did not complete")
    start = ends[-1] + 1
    while start < len(lines) and re.match(r"Info: (Router\d time|Checksum:)", lines[start]):
        start += 1

    parsed = {"fmax": {}, "max_delay": {}, "hold": 0, "hold_paths": 0, "finished": False}
    for number, line in enumerate(lines[start:], start + 1):
        for kind, pattern in LOG_PATTERNS:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line after routing: {line!r}")

        if kind == "path_step" and match.group(1) not in STEP_TYPES:
            raise ReportError(f"{path}:{number}: unknown path step {match.group(1)!r}")
        if kind == "fmax":
            parsed["fmax"][clock_name(match.group(2))] = (float(match.group(5)), float(match.group(3)))
        elif kind == "max_delay":
            key = (clock_name(match.group(1)), clock_name(match.group(2)))
            parsed["max_delay"][key] = max(float(match.group(3)), parsed["max_delay"].get(key, float(match.group(3))))
        elif kind == "hold_count":
            parsed["hold"] = int(match.group(1))
        elif kind == "hold_path":
            parsed["hold_paths"] += 1
        elif kind == "finished":
            parsed["finished"] = True

    if not parsed["finished"]:
        raise ReportError(f"{path}: nextpnr did not finish")
    if parsed["hold_paths"] != min(parsed["hold"], 10):
        raise ReportError(f"{path}: {parsed['hold']} hold violations announced, "
                          f"{parsed['hold_paths']} listed")
    return parsed


# ---------------------------------------------------------------- report json
def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"{path}: cannot read report: {error}")

    sections = {"critical_paths", "fmax", "utilization"}
    if set(report) != sections:
        raise ReportError(f"{path}: sections {sorted(report)}, expected {sorted(sections)}")

    clocks = {}
    for net, entry in report["fmax"].items():
        if set(entry) != {"achieved", "constraint"}:
            raise ReportError(f"{path}: clock {net} has fields {sorted(entry)}")
        clocks[clock_name(net)] = (float(entry["constraint"]), float(entry["achieved"]))

    crossings = {}
    for entry in report["critical_paths"]:
        if set(entry) != {"from", "to", "path"}:
            raise ReportError(f"{path}: critical path with fields {sorted(entry)}")
        for step in entry["path"]:
            if not set(step) <= STEP_KEYS or step.get("type") not in STEP_TYPES:
                raise ReportError(f"{path}: unknown path step {step}")
        source, target = clock_name(entry["from"]), clock_name(entry["to"])
        if source == target:
            continue
        delay = sum(float(step["delay"]) for step in entry["path"])
        crossings[(source, target)] = max(delay, crossings.get((source, target), delay))

    usage = {}
    for resource in RESOURCES:
        entry = report["utilization"].get(resource)
        if entry is None or set(entry) != {"used", "available"}:
            raise ReportError(f"{path}: utilization has no proper entry for {resource}")
        usage[resource] = (int(entry["used"]), int(entry["available"]))
    return clocks, crossings, usage


# ---------------------------------------------------------------- constraints
def read_lpf(path):
    constrained = {}
    pattern = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line.upper().startswith("FREQUENCY"):
            match = pattern.fullmatch(line)
            if not match:
                raise ReportError(f"{path}: unparsed frequency constraint {line!r}")
            constrained[match.group(2)] = float(match.group(3))
    return constrained


def derived_clocks(path):
    pattern = re.compile(r"Info:\s+Derived frequency constraint of ([\d.]+) MHz for net (\S+)$")
    derived = {}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            derived[match.group(2)] = float(match.group(1))
    return derived


# A clock may be timed faster than its target by up to 0.1 %, and slower only
# by the rounding of its period to the picosecond grid of nextpnr.
def close(value, target):
    period, target_period = 1e6 / value, 1e6 / target
    return -FREQUENCY_TOLERANCE * target_period <= period - target_period <= PERIOD_GRID_PS


# ---------------------------------------------------------------- one run
class Run:
    def __init__(self, report_path, targets, lpf):
        self.path = str(report_path)
        self.problems = []
        log_path = self.path[:-len("report.json")] + "pnr.log" if self.path.endswith("report.json") else None
        if log_path is None:
            raise ReportError(f"{self.path}: report name must end in report.json")
        self.clocks, self.crossings, self.usage = read_report(self.path)
        self.log = read_log(log_path)

        # The log's closing figures must agree with the report file.
        for name, (target, achieved) in self.clocks.items():
            logged = self.log["fmax"].get(name)
            if logged is None or abs(logged[1] - achieved) > 0.01:
                raise ReportError(f"{self.path}: clock {name} is {achieved:.2f} MHz in the report, "
                                  f"{logged} in the log")
        if set(self.log["fmax"]) != set(self.clocks):
            raise ReportError(f"{self.path}: clocks differ between report and log")

        if self.log["hold"]:
            self.problems.append(f"{self.log['hold']} hold violations")
        for name, (target, achieved) in self.clocks.items():
            if achieved < target:
                self.problems.append(f"{name} at {achieved:.2f} MHz below {target:.2f} MHz")

        self.expected = {}
        self.bounds = []
        if targets:
            self.check_targets(targets, lpf, log_path)

    def check_targets(self, targets, lpf, log_path):
        self.expected = targets["clocks"]
        for name, frequency in self.expected.items():
            if name not in self.clocks:
                self.problems.append(f"clock {name} is not timed")
            elif not close(self.clocks[name][0], frequency):
                self.problems.append(f"clock {name} timed at {self.clocks[name][0]:.3f} MHz, "
                                     f"specified {frequency} MHz")
        for name in self.clocks:
            if name not in self.expected:
                self.problems.append(f"clock {name} is not a specified clock")

        constrained = read_lpf(lpf)
        derived = derived_clocks(log_path)
        for name, frequency in targets["constrained"].items():
            if name not in constrained or not close(constrained[name], frequency):
                self.problems.append(f"constraint file sets {name} to {constrained.get(name)} MHz, "
                                     f"specified {frequency} MHz")
        for name in self.expected:
            if name not in constrained and name not in derived:
                self.problems.append(f"clock {name} is neither constrained nor derived")

        for crossing in targets.get("crossing", []):
            key = (crossing["from"], crossing["to"])
            delay = self.crossings.get(key)
            logged = self.log["max_delay"].get(key)
            if delay is None or logged is None:
                self.problems.append(f"crossing {key[0]} to {key[1]} missing from the report")
            elif abs(delay - logged) > 0.011:
                self.problems.append(f"crossing {key[0]} to {key[1]} is {delay:.2f} ns in the report, "
                                     f"{logged:.2f} ns in the log")
            elif delay > crossing["bound"]:
                self.problems.append(f"crossing {key[0]} to {key[1]} at {delay:.2f} ns "
                                     f"above {crossing['bound']} ns")
            self.bounds.append((key, crossing["bound"], delay))

    @property
    def passed(self):
        return not self.problems


# ---------------------------------------------------------------- printing
def print_single(run):
    print(f"Report {run.path}")
    print()
    print(f"{'Clock':<22} {'Target MHz':>10} {'Fmax MHz':>10} {'Slack ns':>9}  Result")
    for name in sorted(set(run.clocks) | set(run.expected)):
        if name not in run.clocks:
            print(f"{name:<22} {run.expected[name]:>10.2f} {'untimed':>10} {'':>9}  FAIL")
            continue
        target, achieved = run.clocks[name]
        slack = 1000.0 / target - 1000.0 / achieved
        print(f"{name:<22} {target:>10.2f} {achieved:>10.2f} {slack:>9.3f}  {'pass' if slack >= 0 else 'FAIL'}")
    print()
    holds = run.log["hold"]
    print(f"Hold: {holds} violations" if holds else "Hold: no violation reported")
    if run.bounds:
        print()
        print(f"{'Crossing from':<20} {'To':<20} {'Bound ns':>9} {'Delay ns':>9}  Result")
        for (source, target), bound, delay in run.bounds:
            shown = f"{delay:>9.2f}" if delay is not None else f"{'missing':>9}"
            verdict = "pass" if delay is not None and delay <= bound else "FAIL"
            print(f"{source:<20} {target:<20} {bound:>9.2f} {shown}  {verdict}")
    print()
    print(f"{'Other crossing from':<28} {'To':<28} {'Max delay ns':>12}")
    listed = {key for key, _, _ in run.bounds}
    for (source, target), delay in sorted(run.crossings.items()):
        if (source, target) not in listed:
            print(f"{source:<28} {target:<28} {delay:>12.2f}")
    print()
    print(f"{'Resource':<14} {'Used':>7} {'Available':>10} {'Fill':>7}")
    for resource in RESOURCES:
        used, available = run.usage[resource]
        fill = 100.0 * used / available if available else 0.0
        print(f"{resource:<14} {used:>7} {available:>10} {fill:>6.1f}%")


def print_compare(runs):
    labels = []
    for run in runs:
        parts = Path(run.path).parts
        labels.append(parts[-2] if Path(run.path).name == "report.json" else Path(run.path).name[:-12])
    names = sorted(set().union(*(run.clocks for run in runs)) | set().union(*(run.expected for run in runs)))
    print(f"{'Clock':<22} {'Target MHz':>10}" + "".join(f" {label[:14]:>14}" for label in labels))
    for name in names:
        targets = [run.clocks[name][0] for run in runs if name in run.clocks]
        line = f"{name:<22} {targets[0] if targets else 0.0:>10.2f}"
        for run in runs:
            if name in run.clocks:
                target, achieved = run.clocks[name]
                line += f" {achieved:>13.2f}{' ' if achieved >= target else '!'}"
            else:
                line += f" {'untimed':>13}!"
        print(line)
    print(f"{'hold violations':<33}" + "".join(f" {run.log['hold']:>13} " for run in runs))
    for key, bound, _ in runs[0].bounds:
        label = f"{key[0].replace('clk_', '')} to {key[1].replace('clk_', '')}"
        line = f"{label:<22} {bound:>7.2f} ns"
        for run in runs:
            delay = dict((k, d) for k, _, d in run.bounds).get(key)
            line += f" {delay:>13.2f}{' ' if delay <= bound else '!'}" if delay is not None else f" {'missing':>13}!"
        print(line)
    print(f"{'result':<33}" + "".join(f" {'pass' if run.passed else 'FAIL':>13} " for run in runs))
    print()
    used = runs[0].usage["TRELLIS_COMB"]
    print(f"Logic cells {used[0]} of {used[1]} ({100.0 * used[0] / used[1]:.1f}%); '!' marks a miss")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Summarize and check nextpnr routed runs")
    parser.add_argument("reports", nargs="+", help="report.json files, pnr.log beside each")
    parser.add_argument("--targets", help="clock and crossing targets of the image")
    parser.add_argument("--lpf", help="constraint file, checked against the targets")
    parser.add_argument("--seeds", action="store_true",
                        help="first report is the committed seed; pass when it and one other pass")
    parser.add_argument("--require-pass", action="store_true",
                        help="kept for older callers; every run must pass in any case")
    arguments = parser.parse_args()

    try:
        targets = None
        if arguments.targets:
            if not arguments.lpf:
                raise ReportError("--targets needs --lpf")
            with open(arguments.targets, "rb") as handle:
                targets = tomllib.load(handle)
        runs = []
        unread = []
        for path in arguments.reports:
            try:
                runs.append(Run(path, targets, arguments.lpf))
            except ReportError as error:
                # Beside the committed seed, a run that failed before routing
                # counts as a missed seed instead of stopping the comparison.
                if not arguments.seeds or path == arguments.reports[0]:
                    raise
                unread.append(str(error))
    except (ReportError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"report_pnr: {error}")

    if len(runs) == 1 and not arguments.seeds:
        print_single(runs[0])
    else:
        print_compare(runs)

    print()
    for run in runs:
        for problem in run.problems:
            print(f"{run.path}: {problem}")
    if arguments.seeds:
        for problem in unread:
            print(problem)
    sys.stdout.flush()

    if arguments.seeds:
        others = [run for run in runs[1:] if run.passed]
        if not runs[0].passed or not others:
            sys.exit("report_pnr: the committed seed and at least one other must meet every target")
    elif any(not run.passed for run in runs):
        sys.exit("report_pnr: targets missed")


if __name__ == "__main__":
    main()
