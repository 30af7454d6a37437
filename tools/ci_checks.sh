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

# Synthesis and packing take longer than every other check together, so
# they run beside the rest and are counted at the end.
synth_log="$BUILD/ci/synth-and-pack.log"
synth_start=$SECONDS
( make -s synth > "$BUILD/ci/synth.log" 2>&1 && echo synth-pass || echo synth-fail
  make -s pack-check > "$BUILD/ci/pack.log" 2>&1 && echo pack-pass || echo pack-fail ) > "$synth_log" &
synth_pid=$!
run_check generated        make -s gen-check
run_check documents        make -s doc-check
run_check framecheck       make -s framecheck
run_check model-selftest   make -s model-selftest
run_check pinplan          make -s pinplan-check
run_check lint             make -s lint
run_check tb-unit          make -s tb-unit
run_check tb-top-short     make -s tb-top-short
run_check mutations        make -s mutations

# ---------------------------------------------------------------- synthesis
background_result() {
    local name=$1
    echo "---- $name"
    if grep -qx "$name-pass" "$synth_log"; then
        passed=$((passed + 1))
        echo "     pass (run beside the other checks, $((SECONDS - synth_start)) s to here)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "     FAIL, last lines of $BUILD/ci/$name.log:"
        tail -n 25 "$BUILD/ci/$name.log" 2>/dev/null | sed 's/^/     | /'
    fi
}

wait "$synth_pid"
background_result synth
background_result pack

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
