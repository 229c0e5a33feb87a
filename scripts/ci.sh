#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=4
passed=0
failed=0
mkdir -p build/ci

# Run one named step and count its outcome
step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
    fi
}

# Start the function checks of both levels beside the flow
for level in rmu_bank rmu; do
    echo "ci: function checks (lock, design, bench, mutants, coverage) of $level start in the background"
    signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage \
        --out build/signoff/ci_$level -j $jobs > build/ci/function_$level.log 2>&1 &
    echo $! > build/ci/function_$level.pid
done

# Place the bank and check its floorplan, then its constraints
step "rmu_bank through placement and the floorplan check" make ci-flow NUM_CORES=$jobs
step "early sign-off of the placed rmu_bank" \
    signoff run signoff/rmu_bank.toml --early build/rmu_bank/place.odb --out build/signoff/ci_early_rmu_bank -j $jobs

# The GDS date step on written and broken streams; it needs no build
step "GDS date step on written and broken streams" bash tests/cases/gds_dates/run.sh

# Check the top's constraints on its synthesized netlist
step "rmu synthesis" make synth-top NUM_CORES=$jobs
step "early sign-off of the synthesized rmu" \
    signoff run signoff/rmu.toml --early build/rmu/synth/1_synth.v --out build/signoff/ci_early_rmu -j $jobs

# Collect the function checks
for level in rmu_bank rmu; do
    step "function checks of $level" wait "$(cat build/ci/function_$level.pid)"
    tail -12 build/ci/function_$level.log
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
