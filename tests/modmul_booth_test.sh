#!/bin/bash
# Compare the Booth multiplier with the common multiplier on corner and random pairs
# Usage, from the repository root: tests/modmul_booth_test.sh [OUT] [PAIRS]
# The test runs on the RTL, then on a copy whose negative digits take no complement, which it must reject.
set -uo pipefail
out=${1:-build/modmul_booth}
pairs=${2:-10000000}
mkdir -p "$out"
sources="rtl/common/scu_modadd.sv rtl/common/scu_modmul.sv rtl/top/scu_modadd_compound.sv"

run() {
    local name=$1 multiplier=$2 count=$3
    echo "modmul-booth: building $name"
    verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module modmul_booth_tb -Mdir "$out/$name" \
        $sources "$multiplier" tests/modmul_booth_tb.sv > "$out/$name.build.log" 2>&1 || return 2
    "$out/$name/Vmodmul_booth_tb" +pairs=$count +verilator+seed+1 > "$out/$name.log" 2>&1
    grep "^modmul booth:" "$out/$name.log" | tail -2 | sed "s/^modmul booth: /modmul-booth: $name, /"
    grep -q "^modmul booth: PASS$" "$out/$name.log"
}

failed=0
run rtl rtl/top/scu_modmul_booth.sv "$pairs" || { echo "modmul-booth: FAIL, the multipliers differ"; failed=1; }

# A negative digit without its complement must be caught
sed 's/negative = b_padded\[2\*digit+2\];/negative = 1'"'"'b0;/' rtl/top/scu_modmul_booth.sv > "$out/scu_modmul_booth_bad.sv"
if cmp -s rtl/top/scu_modmul_booth.sv "$out/scu_modmul_booth_bad.sv"; then
    echo "modmul-booth: FAIL, the bad copy could not be made"
    failed=1
else
    run bad "$out/scu_modmul_booth_bad.sv" 100000
    status=$?
    if [ $status -eq 1 ] && grep -q "^modmul booth: FAIL$" "$out/bad.log"; then
        echo "modmul-booth: the test rejects a bad multiplier, as it must"
    else
        echo "modmul-booth: FAIL, the bad multiplier was not rejected"
        failed=1
    fi
fi

[ $failed -eq 0 ] || exit 1
echo "modmul-booth: PASS"
