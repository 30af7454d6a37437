#!/usr/bin/env python3
# ============================================================================
# content_stamp.py  Content hash stamps for long flow stages
# ============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(files, tools, texts):
    hasher = hashlib.sha256()
    # Settings that reach the stage through the environment, such as the
    # list of kept modules or the seed, count as inputs too.
    for text in texts:
        hasher.update(b"text\0" + text.encode() + b"\0")
    for name in files:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"content_stamp: missing input {name}")
        hasher.update(name.encode() + b"\0")
        hasher.update(path.read_bytes())
        hasher.update(b"\0")

    # Tool versions are part of the inputs, so a new yosys or nextpnr redoes
    # the stage even when no source changed.
    for tool in tools:
        result = subprocess.run([tool, "--version"], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"content_stamp: {tool} --version failed")
        hasher.update(result.stdout.encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--tool", action="append", default=[])
    parser.add_argument("--text", action="append", default=[],
                        help="setting that is part of the inputs")
    parser.add_argument("--output", action="append", default=[],
                        help="output that must exist for the stamp to hold")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    value = digest(arguments.files, arguments.tool, arguments.text)
    stamp = Path(arguments.stamp)
    if arguments.action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return 0

    if not stamp.is_file() or stamp.read_text().strip() != value:
        return 1
    if any(not Path(output).is_file() for output in arguments.output):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
