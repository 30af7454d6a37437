#!/usr/bin/env python3
# ============================================================================
# report_pnr.py  Clock and utilization table from nextpnr reports
# ============================================================================

import argparse
import json
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "TRELLIS_IO"]


class ReportError(Exception):
    pass


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"{path}: cannot read report: {error}")

    for section in ("fmax", "utilization"):
        if not report.get(section):
            raise ReportError(f"{path}: section '{section}' is missing or empty")

    clocks = {}
    for net, entry in report["fmax"].items():
        try:
            achieved = float(entry["achieved"])
            target = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{path}: clock {net} has no achieved or constraint figure")
        slack = 1000.0 / target - 1000.0 / achieved
        clocks[clock_name(net)] = (target, achieved, slack)

    if "critical_paths" not in report:
        raise ReportError(f"{path}: section 'critical_paths' is missing")
    crossings = {}
    for entry in report["critical_paths"]:
        source, target = clock_name(entry["from"]), clock_name(entry["to"])
        if source.split()[-1] == target.split()[-1]:
            continue
        delay = sum(float(step["delay"]) for step in entry["path"])
        crossings[(source, target)] = max(delay, crossings.get((source, target), 0.0))

    usage = {}
    for resource in RESOURCES:
        entry = report["utilization"].get(resource)
        if entry is None:
            raise ReportError(f"{path}: utilization has no entry for {resource}")
        usage[resource] = (int(entry["used"]), int(entry["available"]))

    return clocks, usage, crossings


def print_single(path, clocks, usage, crossings):
    print(f"Report {path}")
    print()
    print(f"{'Clock':<28} {'Target MHz':>10} {'Fmax MHz':>10} {'Slack ns':>9}  Result")
    for name in sorted(clocks):
        target, achieved, slack = clocks[name]
        result = "PASS" if slack >= 0 else "FAIL"
        print(f"{name:<28} {target:>10.2f} {achieved:>10.2f} {slack:>9.3f}  {result}")
    print()
    print(f"{'Resource':<14} {'Used':>7} {'Available':>10} {'Fill':>6}")
    for resource in RESOURCES:
        used, available = usage[resource]
        fill = 100.0 * used / available if available else 0.0
        print(f"{resource:<14} {used:>7} {available:>10} {fill:>5.1f}%")
    print()
    print(f"{'Crossing from':<30} {'To':<30} {'Max delay ns':>12}")
    for (source, target), delay in sorted(crossings.items()):
        print(f"{source:<30} {target:<30} {delay:>12.2f}")


def print_compare(paths, reports):
    names = sorted(set().union(*(clocks for clocks, _, _ in reports)))
    header = f"{'Clock':<28} {'Target MHz':>10}"
    for path in paths:
        label = path.split("/")[-1].replace(".report", "").replace(".json", "")
        if label == "report":
            label = path.split("/")[-2]
        header += f" {label[:14]:>14}"
    print(header)
    for name in names:
        targets = [clocks[name][0] for clocks, _, _ in reports if name in clocks]
        line = f"{name:<28} {targets[0]:>10.2f}"
        for clocks, _, _ in reports:
            if name in clocks:
                _, achieved, slack = clocks[name]
                mark = "" if slack >= 0 else "!"
                line += f" {achieved:>13.2f}{mark or ' '}"
            else:
                line += f" {'absent':>14}"
        print(line)
    used = reports[0][1]["TRELLIS_COMB"]
    print()
    print(f"LUT and carry cells {used[0]} of {used[1]} ({100.0 * used[0] / used[1]:.1f}%); '!' marks a failed clock")


def main():
    parser = argparse.ArgumentParser(description="Summarize nextpnr JSON reports")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--require-pass", action="store_true",
                        help="exit non-zero when any clock misses its target")
    arguments = parser.parse_args()

    try:
        reports = [load(path) for path in arguments.reports]
    except ReportError as error:
        sys.exit(f"report_pnr: {error}")

    if len(reports) == 1:
        print_single(arguments.reports[0], *reports[0])
    else:
        print_compare(arguments.reports, reports)

    failed = [name for clocks, _, _ in reports for name, (_, _, slack) in clocks.items() if slack < 0]
    if arguments.require_pass and failed:
        sys.exit(f"report_pnr: clocks below target: {', '.join(sorted(set(failed)))}")


if __name__ == "__main__":
    main()
