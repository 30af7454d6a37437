#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py  Cells, EBR and Fmax of the readout
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

# Every clock of the unit with its target, a third above its image frequency
TARGETS = {"clk_core": 127.5, "clk_ethernet": 167.5, "clk_capture": 170.2, "clk_control": 84.9}


def load(path, sections):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise SystemExit(f"{path}: cannot read report: {error}")
    for section in sections:
        if not report.get(section):
            raise SystemExit(f"{path}: report has no section {section}")
    return report


def used(utilization, kind):
    return utilization.get(kind, {"used": 0})["used"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-budget", type=int, required=True)
    parser.add_argument("--ebr-budget", type=int, required=True)
    parser.add_argument("--seeds-needed", type=int, required=True)
    parser.add_argument("--packed", required=True, help="pack report of the unit alone")
    parser.add_argument("--routed", nargs="+", required=True, help="routed reports of the shell")
    arguments = parser.parse_args()

    # nextpnr-ecp5 splits every CCU2C into two TRELLIS_COMB cells when it
    # packs, so a remaining CCU2C is counted twice on top.
    utilization = load(arguments.packed, ["utilization"])["utilization"]
    cells = used(utilization, "TRELLIS_COMB") + 2 * used(utilization, "CCU2C")
    flops = used(utilization, "TRELLIS_FF")
    ebr = used(utilization, "DP16KD")
    print(f"packed unit: {cells} logic cells, {flops} flip-flops, {ebr} EBR")

    print(f"{'routed shell':<24}" + "".join(f"{name:>14}" for name in TARGETS))
    met = 0
    for path in arguments.routed:
        fmax = load(path, ["fmax"])["fmax"]
        missing = [name for name in TARGETS if name not in fmax]
        if missing:
            raise SystemExit(f"{path}: no timing for {', '.join(missing)}")
        achieved = {name: fmax[name]["achieved"] for name in TARGETS}
        passed = all(achieved[name] >= target for name, target in TARGETS.items())
        met += passed
        print(f"{Path(path).name:<24}" + "".join(f"{achieved[name]:>14.1f}" for name in TARGETS)
              + ("" if passed else "  missed"))

    fits = cells <= arguments.cell_budget and ebr <= arguments.ebr_budget
    timed = met >= arguments.seeds_needed
    print(f"cells {cells} of {arguments.cell_budget}, EBR {ebr} of {arguments.ebr_budget}: "
          f"{'met' if fits else 'MISSED'}")
    print(f"{met} of {len(arguments.routed)} seeds meet every clock, {arguments.seeds_needed} needed: "
          f"{'met' if timed else 'MISSED'}")
    return 0 if fits and timed else 1


if __name__ == "__main__":
    sys.exit(main())
