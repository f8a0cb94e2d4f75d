#!/usr/bin/env bash
# Rebuilds both levels to GDS and each ECO stage on the top, runs the sign-off command and the project's
# own checks on the slice and the last stage, and ends with one line of counts. Each result is kept under
# build/signoff_run/.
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

# Layouts of the slice, of release 2.0's top and of each ECO stage on the stage before it. Release 2.1 is
# the first stage and the start of release 2.2, the second. Earlier tops are signed off at their own commits,
# so only the slice and the last stage get the sign-off command here.
step slice-build make corr_slice-gds corr_slice-views corr_slice-layout-picture
step top-build make rxbb-gds rxbb-views rxbb-clocks rxbb-picture
step eco-build make rxbb-eco-gds
step eco2-build make rxbb-eco2-gds rxbb-eco2-handoff
eco=build/rxbb_eco2

# the masks that each change touched, which must lie outside the frozen ones
step eco2-masks make rxbb-eco-masks-all

# the proof of the rate mux's enables on each release, the last one passing, and with skewed wires
step rate-mux-proof make rate-mux-proof
step rate-mux-skew make rate-mux-skew

# The kit's extra DRC rules, which a release run leaves out over 10,000 cells, on each layout in a run of their
# own, started first since they take longest, beside the other steps
step_beside slice-drc-extra signoff run signoff/corr_slice.toml --only drc -j 3 --out build/signoff_extra/corr_slice
step_beside eco2-drc-extra signoff run signoff/rxbb_eco2.toml --only drc -j 5 --out build/signoff_extra/rxbb_eco2

# The switching simulations and the strict antenna check, the longest own checks, also beside. Release 2.0
# must fail the joint-reset sweep (R20-3) and release 2.1 the aimed reset case (R21-3), and the last stage
# must pass the whole simulation.
step_beside rate-mux-reset-case make rate-mux-reset-case SWITCH_JOBS=2
step_beside rate-mux-r21-case make rate-mux-r21-case SWITCH_BUILD=build/switch_r21 SWITCH_JOBS=2
step_beside eco2-rate-mux-switch make rate-mux-switch SWITCH_DB=$eco/final.odb SWITCH_BUILD=$eco/switch SWITCH_JOBS=3
step_beside eco2-antenna make rxbb-antenna ANTENNA_RXBB_GDS=$eco/final.gds ANTENNA_BUILD=$eco/antenna

# the sign-off command with the release bars
step slice-signoff signoff run signoff/corr_slice.toml --release -j 8
step eco2-signoff signoff run signoff/rxbb_eco2.toml --release -j 8

# the project's own checks on the slice, and on the last stage's database and patched sources
step slice-floorplan make corr_slice-check-floorplan
step slice-scan-shift make corr_slice-scan CORR_SLICE_SCAN_DB=build/corr_slice/final.odb
step delay-line-compare make delay-line-compare
step antenna-cases make antenna-cases
step slice-antenna make corr_slice-antenna
step eco2-channels make rxbb-check-channels RXBB_CHECK_DEF=$eco/final.def \
    RXBB_CHECK_SPARES_USED="$(sed -n 's/^ECO: .* is the spare \([^ ]*\) .*/\1/p' build/rxbb_eco*/1_edit.log | tr '\n' ' ')"
step eco2-flat-timing make flat-timing FLAT_BUILD=$eco/flat FLAT_TOP_NETLIST=$eco/final.v FLAT_TOP_SPEF=$eco/final.spef \
    FLAT_CONSTRAINTS=$eco/source/constraints
step eco2-clock-insertion make clock-insertion FLAT_BUILD=$eco/flat FLAT_TOP_NETLIST=$eco/final.v \
    FLAT_TOP_SPEF=$eco/final.spef FLAT_CONSTRAINTS=$eco/source/constraints
step eco2-scan-shift make rxbb-scan RXBB_SCAN_DB=$eco/final.odb CORR_SLICE_SCAN_DB=build/corr_slice/final.odb \
    CHECKS_BUILD=$eco/checks
step eco2-four-state make rxbb-eco2-four-state
step eco2-latency make rxbb-eco2-latency
step eco2-netlist-four-state make rxbb-four-state RXBB_SCAN_DB=$eco/final.odb \
    CORR_SLICE_SCAN_DB=build/corr_slice/final.odb CHECKS_BUILD=$eco/checks
step eco2-reset-crossings make reset-crossings RESET_CROSSINGS_NETLIST=$eco/synth.v
step eco2-reset-bounds make reset-bounds RESET_BOUNDS_RUN=build/signoff/rxbb_eco2
step eco2-rate-mux-reset make -j 4 rate-mux-reset
step eco2-rate-mux-power-up make -j 4 rate-mux-power-up-window
step eco2-rate-mux-return make -j 4 rate-mux-return

judge_beside

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
