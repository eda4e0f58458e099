#!/usr/bin/env bash
# Checks of every landing: model, vectors, sign-off function checks, flow through placement
set -uo pipefail
cd "$(dirname "$0")/.."

SIGNOFF_CHECKS=${SIGNOFF_CHECKS:-lock,design,bench,mutants}
LOGS=build/tests
RESULTS=$LOGS/results
rm -rf "$RESULTS"
mkdir -p "$LOGS" "$RESULTS"
started=$(date +%s)

# Summary order
CHECKS=(model vectors reset_check signoff_function
    revision_b_sources signoff_function_b revision_b_broken_flag
    revision_c_sources signoff_function_c revision_c_filter_fails revision_c_lock_lost_fails
    reset_run reset_run_fails eco_timing_fails
    place power_grid power_activity equivalence signoff_early floorplan density density_fails_on_dense_bin)
GROUP_NAMES=(flow function_a revision_b revision_c simulation)

# Each check leaves its command, its verdict and its time in $RESULTS, and its output in $LOGS.
check() {
    local name=$1
    shift
    local start verdict=FAIL
    start=$(date +%s)
    echo "$*" > "$RESULTS/$name.command"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        verdict=pass
    fi
    local now
    now=$(date +%s)
    echo "$verdict $((now - start))" > "$RESULTS/$name"
    printf '[%5d s] %s: %s (%d s)\n' $((now - started)) "$name" "$verdict" $((now - start))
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

# Groups
# The groups run side by side and share no make target or output file. Each signoff session keeps
# its own folder under build/signoff, and its core count is given with -j, because by default it
# takes every core of the machine. The make targets run with the Makefile's THREADS.
# The first six to nine minutes of each session compile one large file of the bench on one core.
# Revision A's mutant runs come after that and take longest, so that session gets 10 cores and
# the other two get 2 for their bench runs.

# Flow through placement, the power grid check, the power report's refusal of bad activity files,
# equivalence with the RTL, early sign-off, the floorplan targets and the placed density
# Every make call on the placed design rewrites the stamps of all layout stages, so two of them at
# once can fail on each other's stamp files. They run one after another.
flow() {
    check place make place
    check power_grid power_grid
    check power_activity make power-activity-check
    check equivalence make equiv
    check signoff_early make early
    check floorplan make floorplan-check
    check density make density-check
    check density_fails_on_dense_bin density_fails
}

# Sign-off: lock, design, testbench and mutants on the RTL
function_a() {
    check signoff_function signoff_run signoff/uplink_sync.toml --only "$SIGNOFF_CHECKS" -j 10
}

# Revision B: its testbench passes on the patched RTL
revision_b() {
    check signoff_function_b signoff_run signoff/uplink_sync_eco.toml --only lock,design,bench -j 2
}

# Revision C: its testbench passes on both patches
revision_c() {
    check signoff_function_c signoff_run signoff/uplink_sync_c.toml --only lock,design,bench -j 2
}

# Simulations
# The saturate run fails on a copy of revision B whose load channel never sets its flag, revision
# C's directed runs fail on copies that lack part of the change, and the reset run with the SRAM
# watch passes on every revision and fails on copies that add onto stale bank words or write the
# message store in reset. Both reset targets write build/reset_run/a.log, so they stay in order.
simulation() {
    check model python3 model/self_test.py
    check vectors python3 tests/cases/generate.py --check
    check reset_check make reset-check
    check revision_b_broken_flag make revision-b-broken-flag
    check revision_c_filter_fails make revision-c-filter-fails
    check revision_c_lock_lost_fails make revision-c-lock-lost-fails
    check reset_run make reset-run
    check reset_run_fails make reset-run-fails
    check eco_timing_fails make eco-timing-fails
}

# Patched sources
# Revision C's sources and most groups read revision B's, so both are made before the groups start.
check revision_b_sources make revision-b-sources
check revision_c_sources make revision-c-sources

for group in "${GROUP_NAMES[@]}"; do
    (
        start=$(date +%s)
        "$group"
        echo $(($(date +%s) - start)) > "$RESULTS/group_$group"
    ) &
done
wait

# Summary
# A check with no verdict did not run to its end, and counts as failed.
echo
passed=0
failed=0
failures=()
for name in "${CHECKS[@]}"; do
    command=$(cat "$RESULTS/$name.command" 2>/dev/null)
    echo "== $name${command:+: $command}"
    verdict=
    seconds=
    [ -f "$RESULTS/$name" ] && read -r verdict seconds < "$RESULTS/$name"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        echo "   pass ($seconds s)"
        continue
    fi
    failed=$((failed + 1))
    failures+=("$name")
    if [ -n "$verdict" ]; then
        echo "   FAIL (last lines of $LOGS/$name.log)"
    elif [ -f "$RESULTS/$name.command" ]; then
        echo "   FAIL (no verdict, last lines of $LOGS/$name.log)"
    else
        echo "   FAIL (never started)"
        continue
    fi
    tail -n 25 "$LOGS/$name.log" | sed 's/^/   | /'
done

# A verdict from a check that the summary does not list fails the run too.
for result in "$RESULTS"/*.command; do
    name=$(basename "$result" .command)
    if [[ " ${CHECKS[*]} " != *" $name "* ]]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: ran, but is not in the summary order"
    fi
done

echo
for group in "${GROUP_NAMES[@]}"; do
    echo "group $group: $(cat "$RESULTS/group_$group" 2>/dev/null || echo '?') s"
done
echo "all checks: $(($(date +%s) - started)) s"
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
