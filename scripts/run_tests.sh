#!/usr/bin/env bash
# Checks of every landing: model, vectors, sign-off function checks, flow through placement
set -uo pipefail
cd "$(dirname "$0")/.."

SIGNOFF_CHECKS=${SIGNOFF_CHECKS:-lock,design,bench,mutants}
LOGS=build/tests
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL (last lines of $LOGS/$name.log)"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/   | /'
    fi
}

# The sign-off verdict must be PASS or OPEN, never FAIL or ERROR
signoff_run() {
    signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# The grid of a placed DEF must compare equal to itself, and unequal once one met5 strap has moved
# by a track, as a grid that an ECO had touched would.
power_grid() {
    local placed=build/uplink_sync/4_place.def
    local moved=$LOGS/4_place_moved_strap.def
    python3 scripts/compare_power_grid.py "$placed" "$placed" || return 1
    python3 tests/cases/moved_strap.py "$placed" "$moved" || return 1
    local report status
    report=$(python3 scripts/compare_power_grid.py "$placed" "$moved")
    status=$?
    echo "$report"
    [ "$status" -eq 1 ] && grep -q "only in B: ROUTED met5" <<< "$report"
}

# The density check must fail on a map whose one bin is 70% full
density_fails() {
    local map=$LOGS/dense_bin.json
    python3 tests/cases/dense_bin.py "$map" || return 1
    python3 flow/density.py "$map"
    [ $? -eq 1 ]
}

# Model and vectors
check model python3 model/self_test.py
check vectors python3 tests/cases/generate.py --check

# Four-state simulation from reset
check reset_check make reset-check

# Sign-off: lock, design, testbench and mutants on the RTL
check signoff_function signoff_run signoff/uplink_sync.toml --only "$SIGNOFF_CHECKS"

# Revision B: the patch applies, its testbench passes on the patched RTL, and the saturate run fails
# on a copy whose load channel never sets its flag
check revision_b_sources make revision-b-sources
check signoff_function_b signoff_run signoff/uplink_sync_eco.toml --only lock,design,bench
check revision_b_broken_flag make revision-b-broken-flag

# Revision C: both patches apply, its testbench passes, and its directed runs fail on copies that
# lack part of the change
check revision_c_sources make revision-c-sources
check signoff_function_c signoff_run signoff/uplink_sync_c.toml --only lock,design,bench
check revision_c_filter_fails make revision-c-filter-fails
check revision_c_lock_lost_fails make revision-c-lock-lost-fails

# The reset run with the SRAM watch on every revision, and seen to fail on copies that add onto stale
# bank words or write the message store in reset
check reset_run make reset-run
check reset_run_fails make reset-run-fails

# The own endpoint table must fail where a new endpoint misses setup
check eco_timing_fails make eco-timing-fails

# Flow through placement, the power grid check, the power report's refusal of bad activity files,
# equivalence with the RTL, early sign-off, the floorplan targets and the placed density
check place make place
check power_grid power_grid
check power_activity make power-activity-check
check equivalence make equiv
check signoff_early make early
check floorplan make floorplan-check
check density make density-check
check density_fails_on_dense_bin density_fails

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
