#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command and the project's own checks on each, and ends
# with one line of counts. Each result is kept under build/signoff_run/. A failed step must stand in
# signoff/pending under its own name.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
out=build/signoff_run
mkdir -p $out

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
        tail -n 20 "$out/$name.log"
    fi
    grep -E "^(FAIL|ERROR|OPEN|SIGNOFF|figures)" "$out/$name.log" || true
}

# a long step that runs beside the others, judged at the end
background=""
step_beside() {
    local name=$1
    shift
    echo "=== $name (beside the next steps): $*"
    ( start=$SECONDS; "$@" > "$out/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$out/$name.status" ) &
    background="$background $name:$!"
}

judge_beside() {
    local entry name
    for entry in $background; do
        name=${entry%%:*}
        wait "${entry##*:}"
        read -r code seconds < "$out/$name.status" || code=1
        if [ "$code" = 0 ]; then
            passed=$((passed + 1))
            echo "--- $name passed in $seconds s"
        else
            failed=$((failed + 1))
            failures="$failures $name"
            echo "--- $name FAILED in ${seconds:-?} s; last lines of $out/$name.log:"
            tail -n 20 "$out/$name.log"
        fi
        grep -E "^(FAIL|ERROR|OPEN|SIGNOFF|figures)" "$out/$name.log" || true
    done
}

# layouts, views, hand-off and pictures of both levels
step slice-build make corr_slice-gds corr_slice-views corr_slice-layout-picture
step top-build make rxbb-gds rxbb-views rxbb-handoff rxbb-clocks rxbb-picture

# The kit's extra DRC rules, which a release run leaves out over 10,000 cells, on each level's layout in a run
# of their own, started first since they take longest, beside the other steps. The switching simulation and
# the strict antenna check, the longest own checks, run beside too.
step_beside slice-drc-extra signoff run signoff/corr_slice.toml --only drc -j 3 --out build/signoff_extra/corr_slice
step_beside top-drc-extra signoff run signoff/rxbb.toml --only drc -j 5 --out build/signoff_extra/rxbb
step_beside rate-mux-switch make rate-mux-switch SWITCH_JOBS=3
step_beside top-antenna make rxbb-antenna ANTENNA_BUILD=build/antenna_top

# the sign-off command with the release bars, slice first since the top's levels check reads its run
step slice-signoff signoff run signoff/corr_slice.toml --release -j 8
step top-signoff signoff run signoff/rxbb.toml --release -j 8

# the project's own checks
step stop-last-symbol make bench-stop-last-symbol
step rate-mux-proof make rate-mux-proof
step rate-mux-skew make rate-mux-skew
step slice-floorplan make corr_slice-check-floorplan
step top-channels make rxbb-check-channels
step flat-timing make flat-timing
step clock-insertion make clock-insertion
step slice-scan-shift make corr_slice-scan CORR_SLICE_SCAN_DB=build/corr_slice/final.odb
step top-scan-shift make rxbb-scan RXBB_SCAN_DB=build/rxbb/final.odb CORR_SLICE_SCAN_DB=build/corr_slice/final.odb
step four-state make four-state
step latency make latency
step delay-line-compare make delay-line-compare
step netlist-four-state make rxbb-four-state RXBB_SCAN_DB=build/rxbb/final.odb CORR_SLICE_SCAN_DB=build/corr_slice/final.odb
step antenna-cases make antenna-cases
step slice-antenna make corr_slice-antenna
step reset-crossings make reset-crossings
step slice-reset-crossings make corr_slice-reset-crossings
step tap-memory-reset make tap-memory-reset
step reset-bounds make reset-bounds
step rate-mux-reset make -j 4 rate-mux-reset
step rate-mux-power-up make -j 4 rate-mux-power-up-window
step rate-mux-return make -j 4 rate-mux-return

judge_beside

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    for name in $failures; do
        grep -q "^$name[[:space:]]" signoff/pending || echo "$name is not in signoff/pending"
    done
    exit 1
fi
