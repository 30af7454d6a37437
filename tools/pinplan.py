#!/usr/bin/env python3
# ============================================================================
# pinplan.py  Pin and bank plan, LPF and pinout generator
# ============================================================================

import argparse
from pathlib import Path
import csv
import json
import os
import sys
import textwrap

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
LVDS_BANKS = {2: "right", 3: "right", 6: "left", 7: "left"}
PHY_BANK = 1
PHY_IO_TYPE = "LVCMOS25"

TABLE_FIELDS = ["port", "direction", "pin", "pair", "bank", "side", "io_type", "function"]

# ---------------------------------------------------------------------------
# Link assignment
# ---------------------------------------------------------------------------

LAYERS = 5
LINKS_PER_LAYER = 6
LEFT_LINKS = [0, 1, 2, 6, 7, 8, 12, 13, 14, 18, 19, 20, 24]
RIGHT_LINKS = [3, 4, 5, 9, 10, 11, 15, 16, 17, 21, 22, 23, 25, 26, 27, 28, 29]

# Left pairs taken by timing and output lanes, top of bank 7.  The
# reference sits on K4/L4 because no left A/B pair is both a PLL input and
# a primary clock input.
LEFT_FIXED = [
    ("reference_clock", "input", "K4", "timing pair 1, 127 MHz machine reference"),
    ("timing_lane", "input", "F5", "timing pair 2, machine timing word"),
    ("accept_lane", "input", "J6", "timing pair 3, accept word"),
    ("output_lane[0]", "output", "D4", "output lane 0, multiplicity and flags"),
    ("output_lane[1]", "output", "D2", "output lane 1, road word 1"),
    ("output_lane[2]", "output", "F2", "output lane 2, road word 2"),
    ("output_lane[3]", "output", "K5", "output lane 3, road word 3"),
]
RIGHT_SPARES = 3

# RGMII and management pins in bank 1, receive clock on PCLKT1_1. The PHY's
# free-running 125 MHz output feeds the standby PLL in the upper right corner
# through that PLL's own input pin.
PHY_PORTS = [
    ("rgmii_rxc", "input", "E13", "RGMII receive clock, 125 MHz"),
    ("rgmii_rx_ctl", "input", "E14", "RGMII receive control"),
    ("rgmii_rxd[0]", "input", "D13", "RGMII receive data"),
    ("rgmii_rxd[1]", "input", "D14", "RGMII receive data"),
    ("rgmii_rxd[2]", "input", "C13", "RGMII receive data"),
    ("rgmii_rxd[3]", "input", "C14", "RGMII receive data"),
    ("rgmii_txc", "output", "B13", "RGMII transmit clock, 125 MHz"),
    ("rgmii_tx_ctl", "output", "B14", "RGMII transmit control"),
    ("rgmii_txd[0]", "output", "A14", "RGMII transmit data"),
    ("rgmii_txd[1]", "output", "A15", "RGMII transmit data"),
    ("rgmii_txd[2]", "output", "D16", "RGMII transmit data"),
    ("rgmii_txd[3]", "output", "E16", "RGMII transmit data"),
    ("phy_mdc", "output", "B16", "management clock"),
    ("phy_mdio", "inout", "C16", "management data"),
    ("phy_reset_n", "output", "A16", "PHY reset, active low"),
    ("phy_clock", "input", "A24", "PHY reference output, 125 MHz, runs without a link"),
]

CLOCK_FREQUENCIES = [
    ("reference_clock", "127.632162"),
    ("rgmii_rxc", "125.612360"),
    ("phy_clock", "125.612360"),
]


# Nominal periods of 8.000, 7.874, 10.499 and 15.748 ns, less 39 ps
PLL_OUTPUT_FREQUENCIES = [
    ("clk_capture_left",  "127.632162"),
    ("clk_capture_right", "127.632162"),
    ("clk_core",          "95.605149"),
    ("clk_control",       "63.657648"),
    ("standby_clock",     "127.632162"),
]


def phi_order(links):
    """Order links by the first chip they carry, then by layer."""
    return sorted(links, key=lambda n: (n % LINKS_PER_LAYER, n // LINKS_PER_LAYER))


def link_function(n):
    layer = n // LINKS_PER_LAYER
    first = 14 * (n % LINKS_PER_LAYER)
    last = min(first + 13, 79)
    return f"data link {n}, layer {layer}, chips {first}-{last}"


# ---------------------------------------------------------------------------
# Device database
# ---------------------------------------------------------------------------

def load_pins(database):
    path = os.path.join(database, "ECP5", DEVICE, "iodb.json")
    try:
        with open(path) as handle:
            iodb = json.load(handle)
    except OSError as error:
        sys.exit(f"pinplan: cannot read device database: {error}")

    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, site in iodb["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in metadata:
            continue
        meta = metadata[key]
        pins[name] = {
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "bank": meta["bank"],
            "function": meta.get("function", ""),
        }
    return pins


def partner(pins, name):
    pin = pins[name]
    if pin["pio"] not in ("A", "B"):
        return None
    other = "B" if pin["pio"] == "A" else "A"
    for candidate, site in pins.items():
        if (site["row"], site["col"], site["pio"]) == (pin["row"], pin["col"], other):
            return candidate
    return None


def lvds_pairs(pins, side):
    pairs = []
    for name, pin in pins.items():
        if pin["pio"] != "A" or LVDS_BANKS.get(pin["bank"]) != side:
            continue
        if partner(pins, name):
            pairs.append(name)
    return sorted(pairs, key=lambda name: pins[name]["row"])


# ---------------------------------------------------------------------------
# Assignment
# ---------------------------------------------------------------------------

def lvds_row(pins, port, direction, pin, function):
    return {
        "port": port,
        "direction": direction,
        "pin": pin,
        "pair": partner(pins, pin),
        "bank": pins[pin]["bank"],
        "side": LVDS_BANKS[pins[pin]["bank"]],
        "io_type": "LVDS",
        "function": function,
    }


def assign(pins):
    rows = []

    left = lvds_pairs(pins, "left")
    fixed_pins = {pin for _, _, pin, _ in LEFT_FIXED}
    for port, direction, pin, function in LEFT_FIXED:
        rows.append(lvds_row(pins, port, direction, pin, function))
    free_left = [pin for pin in left if pin not in fixed_pins]
    for n, pin in zip(phi_order(LEFT_LINKS), free_left):
        rows.append(lvds_row(pins, f"link_lane[{n}]", "input", pin, link_function(n)))

    right = lvds_pairs(pins, "right")
    ordered = phi_order(RIGHT_LINKS)
    for n, pin in zip(ordered, right):
        rows.append(lvds_row(pins, f"link_lane[{n}]", "input", pin, link_function(n)))
    for k, pin in enumerate(right[len(ordered):len(ordered) + RIGHT_SPARES]):
        row = lvds_row(pins, f"spare_lane[{k}]", "input", pin, f"reserved for data link {30 + k}")
        rows.append(row)

    for port, direction, pin, function in PHY_PORTS:
        rows.append({
            "port": port,
            "direction": direction,
            "pin": pin,
            "pair": "",
            "bank": pins[pin]["bank"],
            "side": "top",
            "io_type": PHY_IO_TYPE,
            "function": function,
        })

    return rows


# ---------------------------------------------------------------------------
# Check against the device database
# ---------------------------------------------------------------------------

def check(pins, rows):
    errors = []
    used = {}

    for row in rows:
        for pin in (row["pin"], row["pair"]):
            if not pin:
                continue
            if pin in used:
                errors.append(f"{row['port']}: pin {pin} already used by {used[pin]}")
            used[pin] = row["port"]

    for row in rows:
        port, pin = row["port"], row["pin"]
        if pin not in pins:
            errors.append(f"{port}: pin {pin} is not a PIO of {PACKAGE}")
            continue
        site = pins[pin]
        if int(row["bank"]) != site["bank"]:
            errors.append(f"{port}: table says bank {row['bank']}, database says {site['bank']}")

        if row["io_type"] == "LVDS":
            if site["bank"] not in LVDS_BANKS:
                errors.append(f"{port}: LVDS pin {pin} is in bank {site['bank']}")
            if site["pio"] != "A":
                errors.append(f"{port}: LVDS pin {pin} is PIO {site['pio']}, not A")
            if partner(pins, pin) != row["pair"] or not row["pair"]:
                errors.append(f"{port}: {row['pair'] or 'no pin'} is not the B partner of {pin}")
            if LVDS_BANKS.get(site["bank"]) != row["side"]:
                errors.append(f"{port}: side {row['side']} does not match bank {site['bank']}")
        elif site["bank"] != PHY_BANK:
            errors.append(f"{port}: PHY pin {pin} is in bank {site['bank']}, not {PHY_BANK}")

    by_port = {row["port"]: row for row in rows}
    expected = [f"link_lane[{n}]" for n in range(30)]
    expected += ["reference_clock", "timing_lane", "accept_lane"]
    expected += [f"output_lane[{k}]" for k in range(4)]
    expected += [f"spare_lane[{k}]" for k in range(RIGHT_SPARES)]
    expected += [port for port, _, _, _ in PHY_PORTS]
    for port in expected:
        if port not in by_port:
            errors.append(f"{port}: no pin assigned")
    if len(rows) != len(by_port):
        errors.append("a port appears more than once in the table")

    for n in LEFT_LINKS + RIGHT_LINKS:
        row = by_port.get(f"link_lane[{n}]")
        want = "left" if n in LEFT_LINKS else "right"
        if row and row["side"] != want:
            errors.append(f"link_lane[{n}]: on the {row['side']} side, specification puts it {want}")

    reference = by_port.get("reference_clock")
    if reference and "PCLKT" not in pins.get(reference["pin"], {}).get("function", ""):
        errors.append(f"reference_clock: {reference['pin']} is not a primary clock input")
    receive = by_port.get("rgmii_rxc")
    if receive and "PCLKT" not in pins.get(receive["pin"], {}).get("function", ""):
        errors.append(f"rgmii_rxc: {receive['pin']} is not a primary clock input")
    standby = by_port.get("phy_clock")
    if standby and "URC_GPLL" not in pins.get(standby["pin"], {}).get("function", ""):
        errors.append(f"phy_clock: {standby['pin']} is not an input of the upper right PLL")

    return errors


# ---------------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------------

def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        handle.write("# ============================================================================\n")
        handle.write("# pin_table.csv  Port to pin table, generated by tools/pinplan.py\n")
        handle.write("# ============================================================================\n")
        writer = csv.DictWriter(handle, fieldnames=TABLE_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def write_lpf(path, rows):
    width = max(len(row["port"]) for row in rows) + 2
    out = []
    out.append("# ============================================================================")
    out.append("# perseus_l1t.lpf  Pin constraints, generated by tools/pinplan.py")
    out.append("# ============================================================================")
    out.append("")

    groups = [
        ("reference clock", lambda r: r["port"] == "reference_clock"),
        ("timing and accept words", lambda r: r["port"] in ("timing_lane", "accept_lane")),
        ("output lanes", lambda r: r["port"].startswith("output_lane")),
        ("left data links", lambda r: r["port"].startswith("link_lane") and r["side"] == "left"),
        ("right data links", lambda r: r["port"].startswith("link_lane") and r["side"] == "right"),
        ("right spare pairs", lambda r: r["port"].startswith("spare_lane")),
        ("RGMII PHY", lambda r: r["io_type"] != "LVDS"),
    ]
    for title, select in groups:
        members = [row for row in rows if select(row)]
        out.append(f"# {'-' * 16} {title}")
        for row in members:
            name = f'"{row["port"]}"'
            out.append(f'LOCATE COMP {name:<{width}} SITE "{row["pin"]}";')
        for row in members:
            name = f'"{row["port"]}"'
            options = f'IO_TYPE={row["io_type"]}'
            if row["io_type"] == "LVDS" and row["direction"] == "input":
                options += " DIFFRESISTOR=100"
            out.append(f"IOBUF PORT {name:<{width}} {options};")
        for port, frequency in CLOCK_FREQUENCIES:
            if any(row["port"] == port for row in members):
                out.append(f'FREQUENCY PORT {f"{chr(34)}{port}{chr(34)}":<{width}} {frequency} MHZ;')
        if title == "reference clock":
            out.append("")
            out.append("# The main PLLs take their input from the fabric switch, which nextpnr")
            out.append("# does not trace a clock through, so the switched net is constrained here.")
            out.append(f'FREQUENCY NET  {chr(34) + "pll_input" + chr(34):<{width}} 127.632162 MHZ;')
            out.append("")
            out.append("# A switch of the PLL input shortens an output cycle by up to 39 ps, so")
            out.append("# every clock is timed at its nominal period less 39 ps. The PLL outputs")
            out.append("# are set by name, because the ratio that nextpnr derives from the input")
            out.append("# would take the 39 ps off the input period instead.")
            for net, frequency in PLL_OUTPUT_FREQUENCIES:
                out.append(f'FREQUENCY NET  {f"{chr(34)}{net}{chr(34)}":<{width}} {frequency} MHZ;')
            out.append("")
            out.append("# The monitor clock comes from the on-chip oscillator, nominally 62 MHz,")
            out.append("# and is timed at the fastest frequency its rules allow.")
            out.append(f'FREQUENCY NET  {chr(34) + "clk_monitor" + chr(34):<{width}} 93.000000 MHZ;')
        out.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(out))


def rst_table(columns, records):
    widths = [max(len(columns[i]), *(len(str(r[i])) for r in records)) for i in range(len(columns))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(columns, widths)).rstrip(), rule]
    for record in records:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(record, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=78)


def write_rst(path, rows, pins):
    lvds = [row for row in rows if row["io_type"] == "LVDS"]
    phy = [row for row in rows if row["io_type"] != "LVDS"]
    left = sum(1 for row in lvds if row["side"] == "left")
    right = sum(1 for row in lvds if row["side"] == "right")

    def key(row):
        return (row["side"], pins[row["pin"]]["row"])

    out = []
    out.append(".. ============================================================================")
    out.append(".. pinout.rst  Pin and bank plan, generated by tools/pinplan.py")
    out.append(".. ============================================================================")
    out.append("")
    out.append("=========================")
    out.append("perseus-l1t Pin and Bank Plan")
    out.append("=========================")
    out[-3] = out[-1] = "=" * len(out[-2])
    out.append("")
    out.append("1. Banks")
    out.append("========")
    out.append("")
    out += paragraph(
        f"The image uses the {PACKAGE} package of the {DEVICE}. Every LVDS lane sits on an "
        "A/B pair of the left or right banks, which run at 2.5 V. The package has "
        f"exactly 40 such pairs. The plan uses {left} on the left and {right} on the right, "
        "and the last three right pairs are reserved for three data links to be added "
        "later. The RGMII PHY has bank 1 to itself at 2.5 V.")
    out.append("")
    out.append("The use of each bank is listed below.")
    out.append("")
    bank_records = []
    for bank in (7, 6, 2, 3, 1):
        members = [row for row in rows if int(row["bank"]) == bank]
        side = members[0]["side"] if members else ""
        standard = members[0]["io_type"] if members else ""
        bank_records.append((bank, side, standard, "2.5 V", len(members)))
    out += rst_table(["Bank", "Side", "I/O standard", "VCCIO", "Ports"], bank_records)
    out.append("")
    out += paragraph(
        "Pins were taken from the Project Trellis database of the device, and every "
        "assignment is checked against it when this document is generated. The check "
        "refuses an LVDS port that is not on an A pin of banks 2, 3, 6 or 7, or whose "
        "B partner is used by another port, and any pin used twice.")
    out.append("")
    out.append("2. LVDS Lanes")
    out.append("=============")
    out.append("")
    out += paragraph(
        "The data links are placed along each side in phi order, so that the links "
        "feeding one road mapper unit sit together. Inputs use the on-chip 100 ohm "
        "differential termination. The reference sits on a primary clock pair (PCLKT7_1), "
        "because no left A/B pair is both a PLL input and a primary clock input. "
        "The timing words, the reference and the output lanes share bank 7 with the "
        "first data link, so they are served by one edge clock buffer next to the "
        "upper-left PLL that drives the left side.")
    out.append("")
    out.append("The LVDS ports are listed below from the top of each side.")
    out.append("")
    records = [(r["port"], r["pin"], r["pair"], r["bank"], r["side"], r["io_type"], r["function"])
               for r in sorted(lvds, key=key)]
    out += rst_table(["Port", "Pin", "Pair", "Bank", "Side", "I/O standard", "Function"], records)
    out.append("")
    out.append("3. Ethernet PHY")
    out.append("===============")
    out.append("")
    out += paragraph(
        "The RGMII receive clock enters on PCLKT1_1, so it reaches the primary clock "
        "network without fabric routing. The PHY's free-running 125 MHz output enters "
        "on URC_GPLL1T_IN, the input pin of the upper right PLL, which makes the standby "
        "reference. It runs from the PHY's crystal with or without a link, where the "
        "receive clock can stop or run at 25 MHz. The PHY pins are listed below.")
    out.append("")
    records = [(r["port"], r["pin"], r["bank"], r["direction"], r["io_type"], r["function"]) for r in phy]
    out += rst_table(["Port", "Pin", "Bank", "Direction", "I/O standard", "Function"], records)
    out.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(out))


def write_package(path, rows, pins):
    by_port = {row["port"]: row for row in rows}

    def lower(port):
        return 1 if int(by_port[port]["bank"]) in (3, 6) else 0

    def vector(ports):
        bits = "".join(str(lower(port)) for port in reversed(ports))
        return f"{len(ports)}'b{bits}"

    links = [f"link_lane[{n}]" for n in range(30)]
    spares = [f"spare_lane[{k}]" for k in range(RIGHT_SPARES)]
    outputs = [f"output_lane[{k}]" for k in range(4)]
    out = []
    out.append("// ============================================================================")
    out.append("// lane_banks_pkg.sv  Bank of every lane, generated by tools/pinplan.py")
    out.append("// ============================================================================")
    out.append("")
    out.append("package lane_banks_pkg;")
    out.append("")
    left = "".join("1" if by_port[port]["side"] == "left" else "0" for port in reversed(links))
    out.append(f"  localparam logic [29:0] LINK_ON_LEFT      = 30'b{left};")
    out.append("")
    out.append("  // 1 selects the lower bank of a side (6 on the left, 3 on the right)")
    out.append(f"  localparam logic [29:0] LINK_LOWER_BANK   = {vector(links)};")
    out.append(f"  localparam logic [2:0]  SPARE_LOWER_BANK  = {vector(spares)};")
    out.append(f"  localparam logic [3:0]  OUTPUT_LOWER_BANK = {vector(outputs)};")
    out.append(f"  localparam logic        TIMING_LOWER_BANK = 1'b{lower('timing_lane')};")
    out.append(f"  localparam logic        ACCEPT_LOWER_BANK = 1'b{lower('accept_lane')};")
    out.append("")
    out.append("endpackage")
    out.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(out))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin and bank plan of the trigger image")
    parser.add_argument("command", choices=["assign", "check", "generate"])
    parser.add_argument("--table", default="constraints/pin_table.csv")
    parser.add_argument("--lpf", default="constraints/perseus_l1t.lpf")
    parser.add_argument("--rst", default="doc/pinout.rst")
    parser.add_argument("--package", default="rtl/top/lane_banks_pkg.sv")
    arguments = parser.parse_args()

    database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    pins = load_pins(database)

    if arguments.command == "assign":
        rows = assign(pins)
        write_table(arguments.table, rows)
    else:
        rows = read_table(arguments.table)

    errors = check(pins, rows)
    for error in errors:
        print(f"pinplan: {error}", file=sys.stderr)
    if errors:
        sys.exit(f"pinplan: {len(errors)} errors in {arguments.table}")

    if arguments.command in ("assign", "generate"):
        write_lpf(arguments.lpf, rows)
        write_rst(arguments.rst, rows, pins)
        write_package(arguments.package, rows, pins)
    else:
        stale = stale_outputs(arguments, rows, pins)
        for name in stale:
            print(f"pinplan: {name} differs from what the pin table generates", file=sys.stderr)
        if stale:
            sys.exit(f"pinplan: {len(stale)} generated files are stale or edited by hand")
    print(f"pinplan: {len(rows)} ports checked against {DEVICE} {PACKAGE}")


def stale_outputs(arguments, rows, pins):
    # The committed constraint, document and package must be exactly what the
    # table generates, so a hand edit of the LPF cannot pass the check.
    import tempfile
    stale = []
    with tempfile.TemporaryDirectory() as folder:
        for name, writer in ((arguments.lpf, lambda path: write_lpf(path, rows)),
                             (arguments.rst, lambda path: write_rst(path, rows, pins)),
                             (arguments.package, lambda path: write_package(path, rows, pins))):
            fresh = Path(folder) / Path(name).name
            writer(fresh)
            if not Path(name).is_file() or Path(name).read_text() != fresh.read_text():
                stale.append(name)
    return stale


if __name__ == "__main__":
    main()
