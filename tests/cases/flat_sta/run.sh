#!/usr/bin/env bash
# Flat timing on doctored inputs
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/flat_sta
work=build/targets/tests/flat_sta
mkdir -p "$work"
passed=0
failed=0

# Run one case: name, the pattern of the expected line, then the settings
run_case() {
    local name=$1 pattern=$2
    shift 2
    echo "flat_sta test: $name"
    env MODES=func CORNERS=SS OUT_DIR=$work/$name "$@" \
        sta -no_init -no_splash -exit scripts/flat_sta.tcl > "$work/$name.log" 2>&1
    local status=$?
    local line
    line=$(grep -E "$pattern" "$work/$name.log" | head -1)
    if [ -n "$line" ] && [ $status -ne 0 ]; then
        passed=$((passed + 1))
        echo "flat_sta test: $name passed: $line"
    else
        failed=$((failed + 1))
        echo "flat_sta test: $name FAILED (exit $status, no line '$pattern'), see $work/$name.log"
    fi
}

# Start from the placed levels (make place-bank place-top)
for level in rmu_bank rmu; do
    [ -f build/$level/place.odb ] || { echo "flat_sta test: build/$level/place.odb is missing"; exit 1; }
done

# Write both levels' netlists and the parasitics that placement estimates
echo "flat_sta test: writing the placed levels' netlists and parasitics"
env ODB=build/rmu_bank/place.odb OUT=$work/bank \
    openroad -no_init -no_splash -exit $cases/placed_views.tcl > $work/bank_views.log 2>&1
env ODB=build/rmu/place.odb OUT=$work/top BANK_LIB=views/rmu_bank/rmu_bank_slow.lib \
    openroad -no_init -no_splash -exit $cases/placed_views.tcl > $work/top_views.log 2>&1
views="TOP_NETLIST=$work/top.v BANK_NETLIST=$work/bank.v TOP_SPEF=$work/top.spef"

# Bank parasitics that leave out every other net
awk '/^\*D_NET/ { count++; skip = count % 2 } /^\*END/ && skip { skip = 0; next } !skip' \
    $work/bank.spef > $work/bank_half.spef
run_case half_spef "FAIL [1-9][0-9]* loaded nets of g_bank\[0\]\.u_bank have no parasitics" \
    $views BANK_SPEF=$work/bank_half.spef

# No parasitics at all
run_case no_spef "parasitics not read" \
    $views TOP_SPEF=$work/none.spef BANK_SPEF=$work/none.spef

# A missing netlist
run_case no_netlist "FAIL could not run: .*none.v is missing" \
    TOP_NETLIST=$work/none.v BANK_NETLIST=$work/bank.v

echo "flat_sta test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
