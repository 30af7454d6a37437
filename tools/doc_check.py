#!/usr/bin/env python3
# ============================================================================
# doc_check.py  Parse every document and fail on any markup warning
# ============================================================================

import io
import sys
from pathlib import Path

import docutils.core


def check(path):
    messages = io.StringIO()
    docutils.core.publish_doctree(
        path.read_text(), source_path=str(path),
        settings_overrides={"warning_stream": messages, "report_level": 2, "halt_level": 5})
    return messages.getvalue().strip()


def main():
    paths = [Path(name) for name in sys.argv[1:]]
    if not paths:
        print("doc_check: no documents given")
        return 1

    failed = 0
    for path in paths:
        if not path.is_file():
            print(f"{path}: missing")
            failed += 1
            continue
        problems = check(path)
        if problems:
            print(problems)
            failed += 1
        else:
            print(f"{path}: parsed without warnings")
    print(f"{len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
