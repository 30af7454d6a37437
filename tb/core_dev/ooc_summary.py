#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py  Table of out-of-context utilization and Fmax
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def summary(path, frequency):
    report = json.loads(Path(path).read_text())
    try:
        utilization = report["utilization"]
        fmax = report["fmax"]
    except KeyError as missing:
        raise SystemExit(f"{path}: report has no section {missing}")
    if not fmax:
        raise SystemExit(f"{path}: report lists no clock")

    block = Path(path).name.removesuffix(".report.json")
    luts = utilization["TRELLIS_COMB"]["used"]
    flops = utilization["TRELLIS_FF"]["used"]
    achieved = min(clock["achieved"] for clock in fmax.values())
    return block, luts, flops, achieved, achieved >= frequency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frequency", type=float, required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    rows = [summary(path, arguments.frequency) for path in arguments.reports]
    print(f"{'block':<20} {'comb':>7} {'ff':>7} {'fmax MHz':>9}  target {arguments.frequency:g} MHz")
    for block, luts, flops, achieved, met in rows:
        print(f"{block:<20} {luts:>7} {flops:>7} {achieved:>9.1f}  {'met' if met else 'MISSED'}")
    return 0 if all(row[4] for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
