#!/usr/bin/env bash
# Four-state reset simulation of a gate netlist
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/xprop.sh LEVEL NETLIST [BANK_NETLIST]"
level=${1:?$usage}
netlist=${2:?$usage}
bank_netlist=${3:-}
time_limit=${TIME_LIMIT:-1200}
read -r -a macro_model <<< "${MACRO_MODEL:-scripts/xprop/fakeregfile_128x64.v}"

fail() {
  echo "xprop: $level FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -r "$netlist" ] || fail "cannot read $netlist"
for file in "${macro_model[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done
case $level in
  rmu_bank) ;;
  rmu)
    [ -n "$bank_netlist" ] || fail "the top needs the bank netlist"
    [ -r "$bank_netlist" ] || fail "cannot read $bank_netlist"
    ;;
  *) fail "unknown level $level" ;;
esac

work=build/gatecheck/xprop/$level-$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work"
echo "xprop: $level from $netlist${bank_netlist:+, banks from $bank_netlist}, macros from ${macro_model[*]}"
start=$(date +%s)

# Check that the macro model passes unknown pins on
iverilog -g2012 -o "$work/macro_x.vvp" -s macro_x_tb \
  scripts/xprop/xprop_pkg.sv scripts/xprop/macro_x_tb.sv "${macro_model[@]}" > "$work/macro_x.log" 2>&1 \
  || fail "macro bench does not compile (see $work/macro_x.log)"
timeout 60 vvp -n "$work/macro_x.vvp" >> "$work/macro_x.log" 2>&1
grep -E "^macro:|^MACRO" "$work/macro_x.log"
grep -q "^MACRO PASS" "$work/macro_x.log" || fail "the macro model hides X"

# Build the cell library and the bench files
scripts/scan/cell_library.sh "$work/asap7_cells.v" || fail "no cell library"
tclsh scripts/xprop/xprop_bench.tcl "$level" "$netlist" "$work" || fail "cannot build the bench"

# Compile, with the bank netlist under the top's
sources=("$work/asap7_cells.v" "${macro_model[@]}" "$netlist")
[ -n "$bank_netlist" ] && sources+=("$bank_netlist")
iverilog -g2012 -o "$work/xprop.vvp" -I "$work" -s xprop_tb \
  scripts/xprop/xprop_pkg.sv scripts/xprop/xprop_tb.sv "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v -e "sorry: ifnone" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "compile failed (see $work/compile.log)"
echo "xprop: compiled in $(( $(date +%s) - start )) s"

# Simulate and print every output's result
timeout "$time_limit" vvp -n "$work/xprop.vvp" 2>&1 \
  | tee "$work/simulate.log" | grep --line-buffered -E "^xprop: (every|cycle|resets)"
status=${PIPESTATUS[0]}
grep -E "^xprop: output|^xprop: [0-9.]+ ns:|^xprop: .*macro pin|^XPROP" "$work/simulate.log"
[ $status -eq 124 ] && fail "simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status (see $work/simulate.log)"
elapsed=$(( $(date +%s) - start ))
if grep -q "^XPROP PASS" "$work/simulate.log"; then
  echo "xprop: $level PASS in $elapsed s"
  exit 0
fi
grep -q "^XPROP FAIL" "$work/simulate.log" || fail "no result in $work/simulate.log"
echo "xprop: $level FAIL in $elapsed s"
exit 1
