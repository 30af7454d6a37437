# ============================================================================
# conftest.py  Model package path and shared fixtures
# ============================================================================

import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOLS = Path(os.environ.get("L1T_TOOLS_DIR", ROOT / "tools"))
sys.path.insert(0, str(TOOLS))

from l1t import geometry, tables  # noqa: E402


@pytest.fixture(scope="session")
def road_geometry():
    return geometry.road_geometry(ROOT / "geometry" / "detector.toml")


@pytest.fixture(scope="session")
def defaults(road_geometry):
    return tables.default_tables(road_geometry)
