#!/usr/bin/env bash
# ============================================================================
# ci_test.sh : landing checks, run by make test
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one check, keep its log, count the outcome
check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# A signoff run passes on PASS, OPEN or PARTIAL, and fails on FAIL or ERROR
signoff_check() {
    signoff run "$@"
}

# Physical flow in the background, so it runs beside the bench
(
    make --no-print-directory NUM_CORES=6 place-plane >build/ci/flow_plane.make.log 2>&1
    echo $? >build/ci/flow_plane.status
) &
plane_flow=$!
(
    make --no-print-directory NUM_CORES=4 synth-top >build/ci/flow_top.make.log 2>&1
    echo $? >build/ci/flow_top.status
) &
top_flow=$!

# Function: lock, design, bench and mutants of the top, then of the
# partition, whose own bench runs under coverage and mutants alone
check signoff_function signoff_check signoff/fia.toml --only lock,design,bench,coverage,mutants
check signoff_function_plane signoff_check signoff/fia_plane.toml --only lock,design,coverage,mutants \
    --out build/signoff/fia_plane_function

# Placed partition and synthesized top
wait $plane_flow
check flow_plane sh -c 'tail -n 25 build/ci/flow_plane.make.log; test "$(cat build/ci/flow_plane.status)" = 0'
wait $top_flow
check flow_top sh -c 'tail -n 25 build/ci/flow_top.make.log; test "$(cat build/ci/flow_top.status)" = 0'
check early_plane signoff_check signoff/fia_plane.toml --early build/fia_plane/5_place.odb
check early_top signoff_check signoff/fia.toml --early build/fia/1_synth.v
check metal_spacing tests/drc/metal_spacing_test.sh
check floorplan_plane env LEVEL=fia_plane openroad -exit -no_init scripts/check_floorplan.tcl

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
