#!/usr/bin/env bash
# The released-views check on doctored inputs: the released views against
# themselves pass; a changed arc, a missing view and a changed date line are
# each seen as the check should see them
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=build/views/tests
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run the check on one case: name, expected outcome, the released folder
run_case() {
    local name=$1 outcome=$2 released=$3
    scripts/check_views.sh views/rmu_bank "$released" > "$work/$name.log" 2>&1
    local status=$?
    if { [ "$outcome" = pass ] && [ "$status" -eq 0 ]; } || { [ "$outcome" = fail ] && [ "$status" -ne 0 ]; }; then
        passed=$((passed + 1))
        echo "views test: $name passed ($(tail -1 "$work/$name.log"))"
    else
        failed=$((failed + 1))
        echo "views test: $name FAILED (exit $status), see $work/$name.log"
    fi
}

copy_views() {
    mkdir -p "$work/$1"
    cp views/rmu_bank/rmu_bank*.lef views/rmu_bank/rmu_bank*.lib "$work/$1/"
}

run_case same pass views/rmu_bank

# One timing value changed in the slow view
copy_views changed_arc
awk '!done && /values\(/ { sub(/[0-9]+\.[0-9]+/, "999.99999"); done = 1 } { print }' \
    views/rmu_bank/rmu_bank_slow.lib > "$work/changed_arc/rmu_bank_slow.lib"
if cmp -s views/rmu_bank/rmu_bank_slow.lib "$work/changed_arc/rmu_bank_slow.lib"; then
    echo "views test: changed_arc could not doctor the view"
    failed=$((failed + 1))
else
    run_case changed_arc fail "$work/changed_arc"
fi

# The fast view missing
copy_views missing
rm "$work/missing/rmu_bank_fast.lib"
run_case missing fail "$work/missing"

# A pin moved in the LEF
copy_views moved_pin
awk '!done && /^ *RECT / { sub(/RECT +[0-9.]+/, "RECT 0.001"); done = 1 } { print }' \
    views/rmu_bank/rmu_bank.lef > "$work/moved_pin/rmu_bank.lef"
run_case moved_pin fail "$work/moved_pin"

# Only a Liberty date line changed
copy_views date_only
sed -i '0,/^library/s//  date : "Thu Jan  1 00:00:00 1970" ;\n&/' "$work/date_only/rmu_bank_typical.lib"
run_case date_only pass "$work/date_only"

echo "views test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
