#!/bin/bash
# PLL divider setup against the data sheet, in the register unit testbench
# Usage, from the repository root: tests/pll_divider_setup_test.sh [OUT]
# The register testbench fails a change of FBDIV while EN is high and a rise of EN less than 20 ns after a change of
# FBDIV, the data sheet's rule that lets the SDC leave their hold unchecked. The test runs the testbench on the RTL,
# then on a copy whose settle count is 3 reg_clk cycles (12 ns), which the testbench must fail.
set -uo pipefail
out=${1:-build/pll_divider_setup}
rm -rf "$out"
mkdir -p "$out"

run() {
    local name=$1 tree=$2
    echo "pll-setup: running $name"
    (cd "$tree" && REBUILD=1 tb/unit/run_unit.sh scu_reg_if_tb) > "$out/$name.log" 2>&1
    local status=$?
    local reports
    reports=$(grep -c "EN rose .* after a divider change" "$out/$name.log")
    echo "pll-setup: $name: exit $status, $reports setup reports, $(grep -E '^BENCH (PASS$|FAIL \()' "$out/$name.log" || echo 'no BENCH verdict')"
    [ "$status" -eq 0 ] && [ "$reports" -eq 0 ] && grep -qx "BENCH PASS" "$out/$name.log"
}

failed=0
run rtl . || { echo "pll-setup: FAIL on the RTL"; failed=1; }

# Copy the sources with a settle count of 3
mkdir -p "$out/bad/tb"
cp -r rtl sim "$out/bad/"
cp -r tb/unit "$out/bad/tb/"
sed -i "s/SETTLE_CYCLES = 4'd8;/SETTLE_CYCLES = 4'd3;/" "$out/bad/rtl/top/scu_reg_if.sv"
if cmp -s rtl/top/scu_reg_if.sv "$out/bad/rtl/top/scu_reg_if.sv"; then
    echo "pll-setup: FAIL, the bad copy could not be made"
    failed=1
elif run bad "$out/bad"; then
    echo "pll-setup: FAIL, the short settle count was not reported"
    failed=1
elif grep -q "EN rose .* after a divider change" "$out/bad.log"; then
    echo "pll-setup: the testbench fails the short settle count, as it must"
else
    echo "pll-setup: FAIL, the bad copy failed without a setup report"
    failed=1
fi

[ $failed -eq 0 ] || exit 1
echo "pll-setup: PASS"
