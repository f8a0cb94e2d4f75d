#!/usr/bin/env bash
# Runs every check that a landing must pass and ends with one line of counts.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
    fi
    grep -E "^(PASS|FAIL|ERROR|SIGNOFF|figures)" "build/ci/$name.log" || true
}

# model and generated cases
step model-self-check python3 model/test_model.py
step cases-regenerate bash -c 'python3 model/gen_cases.py > build/ci/gen_cases.out && git diff --exit-code --stat -- tests/cases'

# function at both levels: lock, design, bench, coverage and mutants
step slice-function signoff run signoff/corr_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_corr_slice
step top-function signoff run signoff/rxbb.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_rxbb

# the bench case beyond the sign-off command's twelve runs, and the rate mux's power-up window
step stop-last-symbol make bench-stop-last-symbol
step rate-mux-power-up make -j 4 rate-mux-power-up-window

# the rate mux's enables over every order of events, on each release and with skewed wires
step rate-mux-proof make rate-mux-proof
step rate-mux-skew make rate-mux-skew

step four-state make four-state
step latency make latency
step delay-line-compare make delay-line-compare

# slice flow through global placement, equivalence, floorplan and scan targets
step slice-place make corr_slice-place
step slice-equivalence make corr_slice-lec
step slice-floorplan make corr_slice-check-floorplan
step slice-scan-shift make corr_slice-scan CORR_SLICE_SCAN_DB=build/corr_slice/4_global_place.odb

# constraints of every level before routing
step slice-early make corr_slice-early
step top-early make rxbb-early

# the top's floorplan check (channels, pins against the pin table, spare cells), and a moved pin
# that both levels' checks must find
step top-channels make rxbb-check-channels
step pins-moved make pins-moved-case

# reset crossings, the memories' control pins and what their registers sample: none unexplained on either
# level's netlist
step reset-crossings make reset-crossings
step slice-reset-crossings make corr_slice-reset-crossings

# a sample reset near an edge during pass 2, with the clears at once delayed block by block: the tap memory
# writes nothing outside the cut pass's buffer
step tap-memory-reset make tap-memory-reset

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
