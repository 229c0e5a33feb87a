#!/usr/bin/env bash
# Four-state reset check with a macro model that ignores an unknown write enable
set -uo pipefail
cd "$(dirname "$0")/../../.."

netlist=${1:-build/rmu_bank/final.v}
faulty=build/gatecheck/tests/fakeregfile_128x64_hides_x.v
log=build/gatecheck/tests/macro_hides_x.log

# Write only on a known enable, as a two-state model would
mkdir -p "$(dirname "$faulty")"
sed "s/&& wen_in !== 1'b0) begin/\&\& wen_in === 1'b1) begin/" scripts/xprop/fakeregfile_128x64.v > "$faulty"
if cmp -s scripts/xprop/fakeregfile_128x64.v "$faulty"; then
  echo "test: macro hides X FAIL, the model copy is unchanged"
  exit 1
fi

# Expect the macro bench to name the write enable and stop the check
MACRO_MODEL=$faulty scripts/xprop.sh rmu_bank "$netlist" | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q "^macro: unknown write enable hidden" "$log" \
   && [ "$(grep -c '^macro: .*FAIL' "$log")" -eq 1 ]; then
  echo "test: macro hides X PASS, the check fails on the write enable alone"
  exit 0
fi
echo "test: macro hides X FAIL, the check did not fail as expected"
exit 1
