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
results="$BUILD/ci/results.txt"
: > "$results"

# ---------------------------------------------------------------- checks
declare -A command=(
    [tools]="require_tools"
    [generated]="make -s gen-check"
    [documents]="make -s doc-check"
    [framecheck]="make -s framecheck"
    [model-selftest]="make -s model-selftest"
    [pinplan]="make -s pinplan-check"
    [hold-check]="make -s hold-check"
    [link-proof]="make -s link-proof"
    [lint]="make -s -j3 lint"
    [mutations]="make -s mutations"
    [tb-unit]="make -s tb-unit"
    [peak-sim]="make -s peak-sim"
    [ring-dev]="make -s ring-dev"
    [resolver-sim]="make -s resolver-sim"
    [ctrl-sim]="make -s ctrl-sim"
    [clock-source-sim]="make -s clock-source-sim"
    [readout-sim]="make -s readout-sim"
    [monitor-sim]="make -s monitor-sim"
    [tb-top-short]="make -s tb-top-short"
    [synth]="make -s synth"
    [fit]="make -s fit-check"
)

require_tools() {
    local missing=0
    for tool in yosys verilator nextpnr-ecp5 ecppack iverilog sby yosys-smtbmc yices-smt2 "$PYTHON"; do
        if ! command -v "$tool" >/dev/null; then
            echo "missing tool: $tool"
            missing=1
        fi
    done
    "$PYTHON" -c 'import numpy, tomllib, pytest, docutils' || missing=1
    return $missing
}

# ---------------------------------------------------------------- runner
# A lane runs its checks one after another and stops at none of them. Each
# check leaves one line in the results file: name, result, seconds.
run_lane() {
    local name start status
    for name in "$@"; do
        start=$SECONDS
        if ${command[$name]} >"$BUILD/ci/$name.log" 2>&1; then
            status=pass
        else
            status=FAIL
        fi
        echo "$name $status $((SECONDS - start))" >> "$results"
    done
}

# Packing needs the netlist, and make would synthesize again without it.
synthesis_lane() {
    run_lane synth
    if grep -q "^synth pass " "$results"; then
        run_lane fit
    else
        echo "synthesis failed, nothing to pack" > "$BUILD/ci/fit.log"
        echo "fit FAIL 0" >> "$results"
    fi
}

report() {
    local name=$1 status seconds
    read -r _ status seconds < <(grep "^$name " "$results")
    echo "---- $name"
    if [ "${status:-}" = pass ]; then
        passed=$((passed + 1))
        echo "     pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "     FAIL (${seconds:-no result} s), last lines of $BUILD/ci/$name.log:"
        tail -n 25 "$BUILD/ci/$name.log" 2>/dev/null | sed 's/^/     | /'
    fi
}

# ---------------------------------------------------------------- lanes
# Whole-image synthesis starts first, and the other checks share three lanes
# beside it. The two Verilator runs of the whole image (the top-level lint
# and the testbench build) take about 18 GB each, so they sit in one lane and
# also wait for each other on one lock. The unit benches and the planted
# faults take a third lane, and the short checks and the block benches a
# fourth.
run_lane tools
make -s "$BUILD/top/files.f" >/dev/null

synthesis_lane &
synthesis_pid=$!
run_lane lint tb-top-short &
image_lane=$!
run_lane tb-unit mutations &
bench_lane=$!
run_lane generated documents framecheck model-selftest pinplan hold-check link-proof \
         clock-source-sim ring-dev readout-sim monitor-sim peak-sim resolver-sim ctrl-sim &
block_lane=$!
wait "$synthesis_pid" "$image_lane" "$bench_lane" "$block_lane"

# ---------------------------------------------------------------- summary
passed=0
failed=0
failures=()
for name in tools generated documents framecheck model-selftest pinplan hold-check link-proof lint \
            tb-top-short tb-unit mutations clock-source-sim ring-dev readout-sim monitor-sim \
            peak-sim resolver-sim ctrl-sim synth fit; do
    report "$name"
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
