# ============================================================================
# Makefile  Build, test and implementation targets
# ============================================================================

PYTHON  ?= python3
BUILD   ?= build
export PYTHON BUILD

.PHONY: all test ci lint release clean-build

all: test

include $(sort $(wildcard mk/*.mk))

# ---------------------------------------------------------------- ci
test: ci

ci:
	bash tools/ci_checks.sh

# ---------------------------------------------------------------- release
release:
	bash tools/release.sh

clean-build:
	rm -rf $(BUILD)/*
