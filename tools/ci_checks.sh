#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh  Continuous-integration check sequence
# ============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
PYTHON=${PYTHON:-python3}
export BUILD PYTHON
mkdir -p "$BUILD/ci"

passed=0
failed=0
failures=()

# ---------------------------------------------------------------- runner
run_check() {
    local name=$1; shift
    local log="$BUILD/ci/$name.log"
    local start=$SECONDS
    echo "---- $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "     pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "     FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/     | /'
    fi
}

# ---------------------------------------------------------------- tools
require_tools() {
    local missing=0
    for tool in yosys verilator nextpnr-ecp5 ecppack iverilog "$PYTHON"; do
        if ! command -v "$tool" >/dev/null; then
            echo "missing tool: $tool"
            missing=1
        fi
    done
    "$PYTHON" -c 'import numpy, tomllib, pytest, docutils' || missing=1
    return $missing
}

run_check tools            require_tools
run_check generated        make -s gen-check
run_check documents        make -s doc-check
run_check framecheck       make -s framecheck
run_check model-selftest   make -s model-selftest
run_check pinplan          make -s pinplan-check
run_check lint             make -s lint
run_check tb-unit          make -s tb-unit
run_check tb-top-short     make -s tb-top-short
run_check synth            make -s synth
run_check pack             make -s pack-check
run_check mutations        make -s mutations

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
