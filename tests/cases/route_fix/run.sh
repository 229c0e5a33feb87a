#!/usr/bin/env bash
# The route fix stage (flow/route_fix.tcl) on doctored router reports, on
# the top's placed database (make place-top): an empty report passes the
# database on; a short between two nets, a violation against a standard
# cell, a line that the stage does not understand, a missing report, a
# violation that does not touch the block's edge, a net at a block's edge
# with no guides, as the block or as its design obstruction, and a design
# obstruction that holds no such violation each stop the stage with its own
# message
set -uo pipefail
cd "$(dirname "$0")/../../.."

odb=build/rmu/place.odb
work=build/route_fix/tests
[ -f "$odb" ] || { echo "route_fix test: $odb is missing (make place-top)"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Facts of the placed top that the reports name: a bank, its east edge, a
# standard cell and two signal nets
facts=$work/facts.txt
env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" FLOW_DIR="$PWD/flow" BUILD_DIR="$PWD/$work" NUM_CORES=4 \
    STAGE_INPUT="$PWD/$odb" BANK_LEF="$PWD/views/rmu_bank/rmu_bank.lef" BANK_VIEWS="$PWD/views/rmu_bank" \
    openroad -no_init -no_splash -exit tests/cases/route_fix/facts.tcl > "$work/facts.log" 2>&1
grep "^fact " "$work/facts.log" > "$facts" || { echo "route_fix test: no facts read, see $work/facts.log"; exit 1; }
fact() { awk -v key="$1" '$2 == key { print $3 }' "$facts"; }
bank=$(fact bank); east=$(fact east); south=$(fact south); north=$(fact north)
cell=$(fact cell); net_a=$(fact net_a); net_b=$(fact net_b)
for value in "$bank" "$east" "$south" "$north" "$cell" "$net_a" "$net_b"; do
    [ -n "$value" ] || { echo "route_fix test: a fact is missing, see $work/facts.log"; exit 1; }
done
middle=$(awk -v s="$south" -v n="$north" 'BEGIN { printf "%.4f", (s + n) / 2 }')
inside=$(awk -v e="$east" 'BEGIN { printf "%.4f", e - 1 }')

# One case: name, expected outcome (pass or fail), the pattern of the
# expected log line, then the report's text ("none" for no report)
run_case() {
    local name=$1 outcome=$2 pattern=$3 report=$4
    local dir=$work/$name
    mkdir -p "$dir/reports"
    [ "$report" = none ] || printf '%s' "$report" > "$dir/reports/eco_drc.rpt"
    env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" FLOW_DIR="$PWD/flow" BUILD_DIR="$PWD/$dir" NUM_CORES=4 \
        STAGE_INPUT="$PWD/$odb" TOP_ROUTING_LAYER=M7 \
        BANK_LEF="$PWD/views/rmu_bank/rmu_bank.lef" BANK_VIEWS="$PWD/views/rmu_bank" \
        openroad -no_init -no_splash -exit flow/route_fix.tcl > "$dir/fix.log" 2>&1
    local status=$?
    local line
    line=$(grep -E "$pattern" "$dir/fix.log" | head -1)
    local expected=1
    [ "$outcome" = pass ] && expected=0
    if [ -n "$line" ] && [ $((status != 0)) -eq $expected ]; then
        passed=$((passed + 1))
        echo "route_fix test: $name passed: $line"
    else
        failed=$((failed + 1))
        echo "route_fix test: $name FAILED (exit $status), see $dir/fix.log"
    fi
}

box() { printf '\tbbox = (%s, %s) - (%s, %s) on Layer M6\n' "$@"; }

run_case empty pass "^route_fix: nothing to fix" ""
[ -f "$work/empty/fix.odb" ] && cmp -s "$work/empty/fix.odb" "$odb" \
    || { failed=$((failed + 1)); echo "route_fix test: empty did not pass the database on unchanged"; }
run_case net_short fail "is not between one block and one net" \
    "violation type: Short
	srcs: net:$net_a net:$net_b
$(box 10.0000 10.0000 10.0500 10.0300)"
run_case cell fail "is against cell .*, not a block" \
    "violation type: Short
	srcs: inst:$cell net:$net_a
$(box 10.0000 10.0000 10.0500 10.0300)"
run_case unknown_line fail "line not understood" \
    "violation type: Short
	sources: inst:$bank net:$net_a
$(box 10.0000 10.0000 10.0500 10.0300)"
run_case no_report fail "no router report" none
run_case off_edge fail "does not touch" \
    "violation type: Short
	srcs: inst:$bank net:$net_a
$(box "$inside" "$middle" "$(awk -v x="$inside" 'BEGIN { printf "%.4f", x + 0.05 }')" "$middle")"
run_case no_guides fail "has no guides" \
    "violation type: Short
	srcs: inst:$bank net:$net_a
$(box "$(awk -v x="$east" 'BEGIN { printf "%.4f", x - 0.059 }')" "$middle" "$east" "$(awk -v y="$middle" 'BEGIN { printf "%.4f", y + 0.032 }')")"
run_case obstruction_edge fail "has no guides" \
    "violation type: Short
	srcs: obstruction:  net:$net_a
$(box "$(awk -v x="$east" 'BEGIN { printf "%.4f", x - 0.027 }')" "$middle" "$east" "$(awk -v y="$middle" 'BEGIN { printf "%.4f", y + 0.032 }')")"
run_case obstruction_none fail "no design obstruction on M6 holds" \
    "violation type: Short
	srcs: obstruction:  net:$net_a
$(box "$(awk -v x="$east" 'BEGIN { printf "%.4f", x + 4 }')" 10.0000 "$(awk -v x="$east" 'BEGIN { printf "%.4f", x + 4.05 }')" 10.0300)"

echo "route_fix test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
