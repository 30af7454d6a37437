#!/usr/bin/env python3
# ============================================================================
# mutation.py  Planted-fault draws and checks for CI
# ============================================================================

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutations" / "table.tsv"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check", "status", "note"]

# ---------------------------------------------------------------- operators
# Each operator is (name, file kinds, pattern, replacement). The replacement is
# applied to the first match of the pattern on the anchored line.
OPERATORS = [
    ("equal-to-unequal",  "sv",   r"==",                    "!="),
    ("unequal-to-equal",  "sv",   r"!=",                    "=="),
    ("and-to-or",         "sv",   r"(?<![&|])&(?![&|=])",   "|"),
    ("or-to-and",         "sv",   r"(?<![&|])\|(?![&|=])",  "&"),
    ("plus-to-minus",     "sv",   r"(?<![+])\+(?![+:=])",   "-"),
    ("less-to-lesseq",    "sv",   r"(?<![<])<(?![<=])",     "<="),
    ("greatereq-to-greater", "sv", r">=",                   ">"),
    ("invert-condition",  "sv",   r"\bif \((.*)\)",         r"if (!(\1))"),
    ("constant-plus-one", "sv",   r"\b(\d+)'d(\d+)\b",      None),
    ("io-type-lvcmos",    "lpf",  r"IO_TYPE=LVDS",          "IO_TYPE=LVCMOS25"),
    ("frequency-halved",  "lpf",  r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", None),
    ("site-swap",         "lpf",  r'SITE "([A-Z]+)(\d+)"',  None),
]


def apply_operator(name, line):
    for op_name, _, pattern, replacement in OPERATORS:
        if op_name != name:
            continue
        if name == "constant-plus-one":
            match = re.search(pattern, line)
            if not match:
                return None
            width, value = match.group(1), int(match.group(2))
            return line[:match.start()] + f"{width}'d{value + 1}" + line[match.end():]
        if name == "frequency-halved":
            match = re.search(pattern, line)
            if not match:
                return None
            half = float(match.group(3)) / 2
            return line[:match.start(3)] + f"{half:g}" + line[match.end(3):]
        if name == "site-swap":
            match = re.search(pattern, line)
            if not match:
                return None
            number = int(match.group(2))
            swapped = number + 1 if number % 2 else number - 1
            return line[:match.start(2)] + str(max(swapped, 1)) + line[match.end(2):]
        new_line, count = re.subn(pattern, replacement, line, count=1)
        return new_line if count else None
    raise SystemExit(f"unknown operator {name}")


def kind_of(path):
    if path.endswith(".sv"):
        return "sv"
    if path.endswith(".lpf"):
        return "lpf"
    return None


def eligible_lines(path):
    text = (ROOT / path).read_text().splitlines()
    result = []
    for number, line in enumerate(text):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        if kind_of(path) == "sv" and re.match(r"^(module|input|output|import|localparam|parameter|logic|typedef|`)", stripped):
            continue
        operators = [name for name, kind, pattern, _ in OPERATORS
                     if kind == kind_of(path) and re.search(pattern, line)]
        if operators:
            result.append((number, stripped, operators))
    return result


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t")]
    return rows


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: row.get(key, "") for key in FIELDS})


# ---------------------------------------------------------------- draw
def command_draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    for _ in range(arguments.count):
        files = sorted(str(path.relative_to(ROOT)) for pattern in arguments.files
                       for path in ROOT.glob(pattern))
        files = [path for path in files if "/gen/" not in path]
        if not files:
            raise SystemExit("no files match")
        path = generator.choice(files)
        lines = eligible_lines(path)
        if not lines:
            continue
        number, stripped, operators = generator.choice(lines)
        operator = generator.choice(operators)
        occurrence = [line for _, line, _ in eligible_lines(path)].count(stripped)
        index = [n for n, line, _ in eligible_lines(path) if line == stripped].index(number)
        rows.append({"id": str(next_id), "file": path, "anchor": stripped,
                     "occurrence": str(index), "operator": operator,
                     "check": arguments.check, "status": "active",
                     "note": f"drawn with seed {arguments.seed}"})
        print(f"row {next_id}: {path}: {operator}: {stripped}")
        next_id += 1
    write_table(rows)


# ---------------------------------------------------------------- run
def make_mutant(row, destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        source = ROOT / name
        if not source.is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    path = destination / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    matches = [number for number, line in enumerate(lines) if line.strip() == row["anchor"]]
    occurrence = int(row["occurrence"])
    if occurrence >= len(matches):
        raise RuntimeError(f"anchor of row {row['id']} not found in {row['file']}")
    number = matches[occurrence]
    mutated = apply_operator(row["operator"], lines[number])
    if mutated is None or mutated == lines[number]:
        raise RuntimeError(f"operator {row['operator']} does not apply to row {row['id']}")
    lines[number] = mutated if mutated.endswith("\n") else mutated + "\n"
    path.write_text("".join(lines))
    return number + 1, mutated.strip()


def command_run(arguments):
    rows = [row for row in read_table() if row["status"] == "active"]
    if len(rows) < 3:
        print(f"only {len(rows)} active rows, at least 3 are required")
        return 1
    build = Path(arguments.build).resolve() / "mutants"
    build.mkdir(parents=True, exist_ok=True)

    def run_row(row):
        destination = build / f"row{row['id']}"
        start = time.time()
        try:
            line_number, mutated = make_mutant(row, destination)
        except RuntimeError as error:
            return row, None, f"cannot plant: {error}", 0.0
        log = build / f"row{row['id']}.log"
        with log.open("w") as handle:
            result = subprocess.run(["bash", "-c", row["check"]], cwd=destination,
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, BUILD=str(destination / "build")))
        return row, result.returncode, f"{row['file']}:{line_number}: {mutated}", time.time() - start

    caught = 0
    missed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for row, status, text, seconds in pool.map(run_row, rows):
            if status is None:
                print(f"row {row['id']}: {text}")
                missed.append(row["id"])
            elif status != 0:
                caught += 1
                print(f"row {row['id']}: caught by '{row['check']}' ({seconds:.0f} s): {text}")
            else:
                missed.append(row["id"])
                print(f"row {row['id']}: MISSED by '{row['check']}' ({seconds:.0f} s): {text}")
    print(f"{caught} caught, {len(missed)} missed")
    return 0 if not missed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw = commands.add_parser("draw")
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--count", type=int, default=1)
    draw.add_argument("--check", required=True)
    draw.add_argument("files", nargs="+")
    run = commands.add_parser("run")
    run.add_argument("--build", default="build")
    run.add_argument("--jobs", type=int, default=4, help="rows run side by side")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        command_draw(arguments)
        return 0
    return command_run(arguments)


if __name__ == "__main__":
    sys.exit(main())
