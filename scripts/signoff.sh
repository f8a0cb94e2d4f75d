#!/usr/bin/env bash
# Rebuilds both levels to GDS, and an ECO on the top when eco/ holds a patch, runs the sign-off
# command on each and the project's own checks, and ends with one line of counts. Each result is
# kept under build/signoff_run/.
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

# layouts, views and hand-off of both levels, and an ECO on the routed top when eco/ holds a patch
step slice-build make corr_slice-gds corr_slice-views corr_slice-layout-picture
step top-build make rxbb-gds rxbb-views rxbb-handoff rxbb-clocks rxbb-picture
eco=""
if compgen -G "eco/*.patch" > /dev/null; then
    eco=build/rxbb_eco
    step eco-build make rxbb-eco-gds rxbb-eco-handoff
else
    echo "eco/ holds no patch: no ECO stage"
fi

# the sign-off command with the release bars, slice first since the top's levels check reads its run
step slice-signoff signoff run signoff/corr_slice.toml --release -j 8
step top-signoff signoff run signoff/rxbb.toml --release -j 8

# The kit's extra DRC rules, which a release run leaves out over 10,000 cells, on each layout in a run
# of their own beside the other steps
step_beside slice-drc-extra signoff run signoff/corr_slice.toml --only drc -j 3 --out build/signoff_extra/corr_slice
step_beside top-drc-extra signoff run signoff/rxbb.toml --only drc -j 5 --out build/signoff_extra/rxbb
if [ -n "$eco" ]; then
    step eco-signoff signoff run signoff/rxbb_eco.toml --release -j 8
    step_beside eco-drc-extra signoff run signoff/rxbb_eco.toml --only drc -j 5 --out build/signoff_extra/rxbb_eco
fi

# The switching simulations and the strict antenna checks, the longest own checks, also beside. The start
# of an ECO must fail the switching simulation's reset sweep, and the ECO must pass it whole.
if [ -n "$eco" ]; then
    step_beside rate-mux-reset-case make rate-mux-reset-case SWITCH_JOBS=3
    step_beside eco-rate-mux-switch make rate-mux-switch SWITCH_DB=$eco/final.odb SWITCH_BUILD=$eco/switch SWITCH_JOBS=3
    step_beside eco-antenna make rxbb-antenna ANTENNA_RXBB_GDS=$eco/final.gds ANTENNA_BUILD=$eco/antenna
else
    step_beside rate-mux-switch make rate-mux-switch SWITCH_JOBS=6
fi
step_beside top-antenna make rxbb-antenna ANTENNA_BUILD=build/antenna_top

# the project's own checks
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
step reset-bounds make reset-bounds

# the same on the ECO's database and its patched sources, and the rate mux reset benches on those
if [ -n "$eco" ]; then
    step eco-channels make rxbb-check-channels RXBB_CHECK_DEF=$eco/final.def
    step eco-flat-timing make flat-timing FLAT_BUILD=$eco/flat FLAT_TOP_NETLIST=$eco/final.v FLAT_TOP_SPEF=$eco/final.spef
    step eco-clock-insertion make clock-insertion FLAT_BUILD=$eco/flat FLAT_TOP_NETLIST=$eco/final.v \
        FLAT_TOP_SPEF=$eco/final.spef
    step eco-scan-shift make rxbb-scan RXBB_SCAN_DB=$eco/final.odb CORR_SLICE_SCAN_DB=build/corr_slice/final.odb \
        CHECKS_BUILD=$eco/checks
    step eco-four-state make rxbb-eco-four-state
    step eco-latency make rxbb-eco-latency
    step eco-netlist-four-state make rxbb-four-state RXBB_SCAN_DB=$eco/final.odb \
        CORR_SLICE_SCAN_DB=build/corr_slice/final.odb CHECKS_BUILD=$eco/checks
    step eco-reset-crossings make reset-crossings RESET_CROSSINGS_NETLIST=$eco/synth.v
    step eco-reset-bounds make reset-bounds RESET_BOUNDS_RUN=build/signoff/rxbb_eco
    step eco-rate-mux-reset make -j 4 rate-mux-reset
    step eco-rate-mux-power-up make -j 4 rate-mux-power-up-window
fi

judge_beside

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
