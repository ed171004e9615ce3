#!/bin/bash
# SRAM model test
# Usage, from the repository root: tests/sram_model_test.sh [OUT]

set -o pipefail
out=${1:-build/sram_model}
models="sim/fakeram_256x128.sv sim/fakeram7_128x64.sv"
failed=0
mkdir -p "$out"

fail() {
    echo "sram-model: FAIL, $*"
    failed=1
}

# Build with the RTL's instance names and with a netlist's
for names in rtl netlist; do
    defines=()
    [ $names = netlist ] && defines=(-DNETLIST_NAMES)
    echo "sram-model: building with $names names in Verilator"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        "${defines[@]}" -Mdir "$out/$names" --top-module sram_model_tb $models tests/sram_model_tb.sv \
        > "$out/$names.build.log" 2>&1 || { tail -20 "$out/$names.build.log"; echo "sram-model: FAIL, build"; exit 1; }
done

# Run one case and print its digest
run() {
    local name=$1
    shift
    "$out/$name/Vsram_model_tb" "$@" > "$out/run.log" 2>&1
    grep -q "^sram model: PASS$" "$out/run.log" || { cat "$out/run.log" >&2; return 1; }
    sed -n 's/^sram model: .* digest \([0-9a-f]*\)$/\1/p' "$out/run.log"
}

# Compare the words of runs that must repeat and of runs that must differ
first=$(run rtl +verilator+seed+1 +verilator+rand+reset+2) || fail "RTL names, seed 1"
again=$(run rtl +verilator+seed+1 +verilator+rand+reset+1) || fail "RTL names, seed 1 again"
start=$(run rtl +verilator+seed+1 +verilator+rand+reset+2 +verilator+seed+3) || fail "RTL names, seed 1 then 3"
netlist=$(run netlist +verilator+seed+1 +verilator+rand+reset+2) || fail "netlist names, seed 1"
other=$(run rtl +verilator+seed+2 +verilator+rand+reset+2) || fail "RTL names, seed 2"
echo "sram-model: seed 1 $first, again $again, with a later seed 3 $start, netlist names $netlist, seed 2 $other"
[ -n "$first" ] && [ "$first" = "$again" ] || fail "seed 1 does not repeat"
[ "$first" = "$start" ] || fail "a later +verilator+seed changes the words"
[ "$first" = "$netlist" ] || fail "netlist names give other words"
[ "$first" != "$other" ] || fail "seeds 1 and 2 give the same words"

# Run four-state in Icarus
echo "sram-model: building in Icarus"
if iverilog -g2012 -s sram_model_tb -o "$out/sram_model.vvp" $models tests/sram_model_tb.sv > "$out/icarus.build.log" 2>&1; then
    vvp -n "$out/sram_model.vvp" > "$out/icarus.log" 2>&1
    grep "^sram model:" "$out/icarus.log" | sed 's/^/sram-model: icarus: /'
    grep -q "^sram model: PASS$" "$out/icarus.log" || fail "Icarus run"
else
    tail -20 "$out/icarus.build.log"
    fail "Icarus build"
fi

[ $failed -eq 0 ] || exit 1
echo "sram-model: PASS"
