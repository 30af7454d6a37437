#!/usr/bin/env python3
# ============================================================================
# tb_registers.py  Register addresses read from the register map
# ============================================================================

import re
from pathlib import Path

MAP_PATH = Path(__file__).resolve().parents[1] / "doc" / "registers.rst"

# Scenario names of the registers the testbench uses, and the register map
# names they stand for.
ALIASES = {
    "threshold": ("THRESHOLD", "T"),
    "sharing": ("SHARING", "S"),
    "commit_frame": ("COMMIT_FRAME",),
    "commit_status": ("COMMIT_STATUS",),
    "orbit_length": ("ORBIT_LENGTH",),
    "marker_errors": ("MARKER_ERROR_COUNT", "MARKER_ERRORS"),
    "identity": ("ID", "IDENTITY", "VERSION"),
    "decision_frame": ("DECISION_FRAME",),
    "clock_status": ("CLOCK_STATUS",),
    "domain_state": ("DOMAIN_STATE",),
}


class RegisterError(Exception):
    pass


class RegisterMap:
    def __init__(self, path=MAP_PATH):
        self.path = path
        self.table = None

    def load(self):
        if not self.path.exists():
            raise RegisterError(f"the register map {self.path.name} does not exist yet")
        table = {}
        for line in self.path.read_text().splitlines():
            match = re.match(r"^\s*(0x[0-9A-Fa-f]+|[0-9A-Fa-f]{4})\s+([A-Z][A-Z0-9_]*)", line)
            if match:
                table[match.group(2)] = int(match.group(1), 16)
        if not table:
            raise RegisterError(f"no register rows found in {self.path.name}")
        self.table = table

    def address(self, name):
        if self.table is None:
            self.load()
        indexed = re.fullmatch(r"link_state\((\d+)\)", name)
        if indexed:
            return 0x0100 + 4 * int(indexed.group(1))
        for candidate in ALIASES.get(name, (name.upper(),)):
            if candidate in self.table:
                return self.table[candidate]
        raise RegisterError(f"register {name} is not in {self.path.name}")


REGISTERS = RegisterMap()
