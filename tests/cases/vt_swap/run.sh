#!/usr/bin/env bash
# The Vt swap stage's apply session (flow/vt_apply.tcl) on doctored swap
# lists, on the bank's routed database (make fix-bank): a Vt swap of one
# inverter is made and its nets keep their wires; an empty list passes the
# database on unchanged; a stale master, a swap to another size, a swap to
# the same master, a missing cell and a line that is not three tab-separated
# fields each stop the session with its own message; and the swap session's
# reader of the timer's slew report, on three doctored reports
set -uo pipefail
cd "$(dirname "$0")/../../.."

odb=build/rmu_bank/fix.odb
work=build/vt_swap/tests
[ -f "$odb" ] || { echo "vt_swap test: $odb is missing (make fix-bank)"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
cell=_20033_
tab=$'\t'

# Count one case's outcome: name, 1 when it went as expected, exit status
record() {
    if [ "$2" -eq 1 ]; then
        passed=$((passed + 1))
        echo "vt_swap test: $1 passed"
    else
        failed=$((failed + 1))
        echo "vt_swap test: $1 FAILED (status $3), see $work/$1/log"
    fi
}

# One case: name, list line (empty for none), expected message
run_case() {
    local name=$1 line=$2 expect=$3
    mkdir -p "$work/$name"
    {
        echo "# doctored list: $name"
        [ -n "$line" ] && echo "$line"
    } > "$work/$name/swap_cells.tsv"
    env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" FLOW_DIR="$PWD/flow" BUILD_DIR="$PWD/$work/$name" NUM_CORES=2 \
        STAGE_INPUT="$PWD/$odb" SWAP_LIST="$PWD/$work/$name/swap_cells.tsv" \
        openroad -no_init -no_splash -exit flow/vt_apply.tcl > "$work/$name/log" 2>&1
    local status=$?
    local ok=0
    if grep -q -- "$expect" "$work/$name/log"; then
        case $name in
            swap) [ "$status" -eq 0 ] && [ -s "$work/$name/swap.odb" ] && ok=1 ;;
            empty) [ "$status" -eq 0 ] && cmp -s "$work/$name/swap.odb" "$odb" && ok=1 ;;
            *) [ "$status" -ne 0 ] && [ ! -e "$work/$name/swap.odb" ] && ok=1 ;;
        esac
    fi
    record "$name" "$ok" "$status"
}

run_case swap "$cell${tab}INVx1_ASAP7_75t_R${tab}INVx1_ASAP7_75t_SL" "vt_apply: 1 cells swapped, 2 nets of theirs keep their wires"
run_case empty "" "vt_apply: no swap listed, the database passes on"
run_case stale "$cell${tab}INVx1_ASAP7_75t_L${tab}INVx1_ASAP7_75t_SL" "is a INVx1_ASAP7_75t_R, not the listed INVx1_ASAP7_75t_L"
run_case size "$cell${tab}INVx1_ASAP7_75t_R${tab}INVx2_ASAP7_75t_SL" "is not a Vt swap"
run_case same "$cell${tab}INVx1_ASAP7_75t_R${tab}INVx1_ASAP7_75t_R" "is not a Vt swap"
run_case missing "no_such_cell${tab}INVx1_ASAP7_75t_R${tab}INVx1_ASAP7_75t_SL" "vt_apply: no cell no_such_cell"
run_case fields "$cell INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL" "line not understood"

# The swap session's reader of the timer's slew report (read_slew_report in
# flow/vt.tcl): a report of two pins with the timer's count of two is read;
# the same report against a count of three, and a report with a line that is
# not a pin's row, each stop with their own message
slew_case() {
    local name=$1 count=$2 expect=$3 extra=$4
    mkdir -p "$work/$name"
    {
        echo "max slew"
        echo ""
        echo "Pin                                    Limit    Slew   Slack"
        echo "------------------------------------------------------------"
        echo "hold12317/A                           320.00  360.29  -40.29 (VIOLATED)"
        [ -n "$extra" ] && echo "$extra"
        echo "trunk_tap_b3_ret1_data_7_/A           320.00  320.57   -0.57 (VIOLATED)"
    } > "$work/$name/slew.rpt"
    printf 'source flow/vt.tcl\nputs "pins: [read_slew_report %s %s]"\n' "$work/$name/slew.rpt" "$count" > "$work/$name/read.tcl"
    openroad -no_init -no_splash -exit "$work/$name/read.tcl" > "$work/$name/log" 2>&1
    local status=$?
    local ok=0
    if grep -q -- "$expect" "$work/$name/log"; then
        case $name in
            slew_read) [ "$status" -eq 0 ] && ok=1 ;;
            *) [ "$status" -ne 0 ] && ok=1 ;;
        esac
    fi
    record "$name" "$ok" "$status"
}

slew_case slew_read 2 "pins: hold12317/A trunk_tap_b3_ret1_data_7_/A" ""
slew_case slew_count 3 "lists 2 slew pins, the timer counts 3" ""
slew_case slew_line 2 "line not understood" "hold12389/A 320.00 342.90 (VIOLATED)"

echo "vt_swap test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
