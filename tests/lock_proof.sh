#!/bin/bash
# LOCK_LOST proof
# Usage, from the repository root: tests/lock_proof.sh SRC OUT
# SRC holds rtl/, the repository root for the design itself. Exits 0 on a proof, 1 on a counterexample and 2 on
# anything else.
set -uo pipefail
src=$1
out=$2
harness=tests/lock_proof.sv
depth=24
export TMPDIR=${TMPDIR:-/tmp}

fail() {
    echo "lock-proof: FAIL, $1"
    exit "${2:-2}"
}

# Check the inputs
command -v sby > /dev/null || fail "sby is not installed"
for file in "$src/rtl/top/scu_reg_if.sv" "$src/rtl/top/scu_revision_bit.sv" "$src/rtl/common/scu_sync.sv" "$harness"; do
    [ -f "$file" ] || fail "$file does not exist"
done
grep -q "lock_lost" "$src/rtl/top/scu_reg_if.sv" || fail "$src/rtl/top/scu_reg_if.sv has no lock_lost"
rm -rf "$out/lock_proof_cover" "$out/lock_proof_prove"
mkdir -p "$out"

# Write the job
# The base case runs from reset for the whole depth, which the cover needs too. Induction closes in a few steps.
cat > "$out/lock_proof.sby" <<EOF
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth $depth
timeout 300

[engines]
smtbmc yices

[script]
read_slang --top scu_reg_if_lock_proof scu_sync.sv scu_revision_bit.sv scu_reg_if.sv lock_proof.sv
prep -top scu_reg_if_lock_proof

[files]
$(realpath "$src/rtl/common/scu_sync.sv")
$(realpath "$src/rtl/top/scu_revision_bit.sv")
$(realpath "$src/rtl/top/scu_reg_if.sv")
$(realpath "$harness")
EOF

# Reach the case first
echo "lock-proof: cover of a loss of lock in the cycle of an accepted CLEAR, depth $depth, on $src/rtl/top/scu_reg_if.sv"
sby -f "$out/lock_proof.sby" cover > "$out/cover.log" 2>&1
status=$?
reached=$(grep -c "summary: *reached cover statement" "$out/cover.log")
if [ $status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" "$out/cover.log" || [ "$reached" -ne 1 ]; then
    grep -E "DONE|ERROR|[Ee]rror|unreached" "$out/cover.log" | tail -3 | sed "s/^/lock-proof: /"
    fail "the cover was not reached (log $out/cover.log)"
fi
step=$(sed -n 's/.*reached cover statement .* step \([0-9]*\)$/\1/p' "$out/cover.log")
echo "lock-proof: cover reached at step $step (trace $out/lock_proof_cover/engine_0/trace0.vcd)"

# Prove the property
echo "lock-proof: proof by k-induction, base case from reset to depth $depth"
sby -f "$out/lock_proof.sby" prove > "$out/prove.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "summary: successful proof by k-induction." "$out/prove.log" \
        && grep -q "returned pass for basecase" "$out/prove.log" && grep -q "returned pass for induction" "$out/prove.log" \
        && grep -q "DONE (PASS, rc=0)" "$out/prove.log"; then
    grep -E "returned pass for|successful proof" "$out/prove.log" | sed "s/^.*summary: /lock-proof: /"
    echo "lock-proof: PASS"
    exit 0
fi
grep -E "Assert failed|summary: engine|counterexample trace|DONE|ERROR" "$out/prove.log" | sed "s/^.*\] /lock-proof: /"
if grep -q "DONE (FAIL, rc=2)" "$out/prove.log" && grep -q "returned FAIL for basecase" "$out/prove.log" \
        && grep -q "Assert failed in scu_reg_if_lock_proof" "$out/prove.log"; then
    fail "counterexample found (log $out/prove.log)" 1
fi
fail "neither a proof nor a counterexample (log $out/prove.log)"
