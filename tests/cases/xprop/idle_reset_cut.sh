#!/usr/bin/env bash
# Four-state reset check of a bank whose idle flop never resets
set -uo pipefail
cd "$(dirname "$0")/../../.."

netlist=${1:-build/rmu_bank/final.v}
faulty=build/gatecheck/tests/idle_reset_cut.v
log=build/gatecheck/tests/idle_reset_cut.log

# Cut the flop that drives idle off from its reset
tclsh tests/cases/xprop/reset_cut.tcl "$netlist" idle "$faulty" || exit 1

# Expect idle to be reported unknown, and every other output known
scripts/xprop.sh rmu_bank "$faulty" | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q "^xprop: output idle .*FAIL" "$log" && [ "$(grep -c '^xprop: output .* FAIL' "$log")" -eq 1 ]; then
  echo "test: idle reset cut PASS, the check fails on idle alone"
  exit 0
fi
echo "test: idle reset cut FAIL, the check did not fail as expected"
exit 1
