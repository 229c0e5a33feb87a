#!/usr/bin/env bash
# The top's hold ECO stage (flow/rmu/hold_eco.tcl) on the Vt swap's
# database (make swap-top) with wire files that are not that database's: a
# missing file, and the bank's wires, which name few of the top's nets; each
# stops the stage before any change, with its own message, and no database
# is written. A repair on the right wires takes the top's detailed route,
# which is too long for a test; top-21's trial is in runs/closure.rst.
set -uo pipefail
cd "$(dirname "$0")/../../.."

odb=build/rmu/swap.odb
bank_spef=build/rmu_bank/final.spef
work=build/hold_eco/tests
[ -f "$odb" ] && [ -f "$bank_spef" ] || { echo "hold_eco test: $odb or $bank_spef is missing (make swap-top, make final-bank)"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# One case: name, wire file, expected message
run_case() {
    local name=$1 wires=$2 expect=$3
    mkdir -p "$work/$name/reports"
    env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" FLOW_DIR="$PWD/flow" BUILD_DIR="$PWD/$work/$name" NUM_CORES=2 \
        "LIB_CORNERS=SS FF" STAGE_INPUT="$PWD/$odb" SPEF_IN="$wires" SDC=constraints/rmu/flow.sdc TOP_ROUTING_LAYER=M7 \
        BANK_LEF="$PWD/views/rmu_bank/rmu_bank.lef" BANK_VIEWS="$PWD/views/rmu_bank" \
        timeout 1800 openroad -no_init -no_splash -exit flow/rmu/hold_eco.tcl > "$work/$name/log" 2>&1
    local status=$?
    local ok=0
    if grep -q -- "$expect" "$work/$name/log"; then
        [ "$status" -ne 0 ] && [ ! -e "$work/$name/hold.odb" ] && ok=1
    fi
    if [ "$ok" -eq 1 ]; then
        passed=$((passed + 1))
        echo "hold_eco test: $name passed"
    else
        failed=$((failed + 1))
        echo "hold_eco test: $name FAILED (status $status), see $work/$name/log"
    fi
}

run_case missing "$PWD/$work/none.spef" "none.spef"
# The bank's wires name none of the top's nets
run_case other "$PWD/$bank_spef" "hold_eco: SPEF_IN annotates"

echo "hold_eco test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
