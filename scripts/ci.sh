#!/usr/bin/env bash
# ==============================================================================
# ci.sh: the integration test sequence with its tally
# ==============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    echo "=== ${name}: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- ${name}: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- ${name}: FAIL ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log"
    fi
    grep -E '^(SIGNOFF|BENCH|FIGURE)|^ *(FAIL|fail)|^bench |^sweep |^fault |^FAULT |^crossing |^CROSSING ' "$log" | tail -n 15 || true
}

# ------------------------------------------------------------------------------
# Function: lock, design description and bench at both levels
# ------------------------------------------------------------------------------
step slice_bench signoff run signoff/tru_slice.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff_slice
step top_bench   signoff run signoff/tru_top.toml   -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff_top

# ------------------------------------------------------------------------------
# Bench at the 7.5 ns grade, at drawn clock settings, on faulty RTL copies and
# with slower crossings
# ------------------------------------------------------------------------------
step bench_7_5    make bench-run PERIOD=7.5
step bench_sweep  make bench-sweep SWEEP_JOBS=4
step bench_faults make bench-faults
step bench_late_crossings make bench-late-crossings
step slice_bench_selftests make slice-reads-selftest slice-bist-selftest

# ------------------------------------------------------------------------------
# Flow through global placement of the slice, then equivalence
# ------------------------------------------------------------------------------
step slice_flow  make ci-flow
step slice_equiv make equivalence-slice

# ------------------------------------------------------------------------------
# Early constraint checks on every level
# ------------------------------------------------------------------------------
step slice_early make early-slice
step top_early   make early-top

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
step floorplan          make check-floorplan PLACED_DEF=build/tru_slice/pnr/global_place.def
step floorplan_selftest make check-floorplan-selftest
step spares_selftest    make spares-used-selftest

# ------------------------------------------------------------------------------
# Tally
# ------------------------------------------------------------------------------
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci time: ${SECONDS} s"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
