#!/bin/bash
# Prove the compound modular adder equal to scu_modadd and, on the complement, to scu_modsub
# Usage, from the repository root: tests/modadd_proof.sh [OUT]
# The proof runs on the RTL, then on a copy with a wrong wrap select, which it must reject.
set -uo pipefail
out=${1:-build/modadd_proof}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

prove() {
    local adder=$1 log=$2
    yosys -q -l "$log" -p "read_slang --top scu_modadd_proof rtl/common/scu_modadd.sv rtl/common/scu_modsub.sv $adder tests/modadd_proof.sv; flatten; opt; sat -prove add_equal 1 -prove sub_equal 1 -verify -show-inputs" > /dev/null 2>&1
}

failed=0
if prove rtl/top/scu_modadd_compound.sv "$out/proof.log" && grep -q "SUCCESS!" "$out/proof.log"; then
    echo "modadd-proof: the compound adder equals scu_modadd and scu_modsub on every input"
else
    echo "modadd-proof: FAIL, the proof did not succeed (log $out/proof.log)"
    failed=1
fi

# A wrap select that misses a + b = p must be caught
sed 's/assign wrap = group_generate\[LEVELS\]\[WIDTH-1\] | group_propagate\[LEVELS\]\[WIDTH-1\];/assign wrap = group_generate[LEVELS][WIDTH-1];/' \
    rtl/top/scu_modadd_compound.sv > "$out/scu_modadd_compound_bad.sv"
if cmp -s rtl/top/scu_modadd_compound.sv "$out/scu_modadd_compound_bad.sv"; then
    echo "modadd-proof: FAIL, the bad copy could not be made"
    failed=1
elif prove "$out/scu_modadd_compound_bad.sv" "$out/bad.log" || ! grep -q "model found: FAIL!" "$out/bad.log"; then
    echo "modadd-proof: FAIL, the proof passed a bad adder (log $out/bad.log)"
    failed=1
else
    echo "modadd-proof: the proof rejects a bad adder, as it must"
fi

[ $failed -eq 0 ] || exit 1
echo "modadd-proof: PASS"
