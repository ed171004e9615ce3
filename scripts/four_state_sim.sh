#!/bin/bash
# Four-state reset simulation of the top

set -o pipefail
if [ $# -lt 1 ]; then
    echo "usage: scripts/four_state_sim.sh RUN [PATCH]" >&2
    exit 2
fi
run=$1
patch_file=$2
out=${FOUR_STATE_OUT:-build/simcheck}/four_state_$run
time_limit=${FOUR_STATE_TIME_LIMIT:-600}
start=$(date +%s)

fail() {
    echo "four-state $run: FAIL, $*"
    exit 1
}

# Take the RTL in the order of the design description, without the PLL's port-only stub
rm -rf "$out"
mkdir -p "$out"
design=${FOUR_STATE_DESIGN:-designs/scu_top.json}
mapfile -t rtl < <(sed -n 's/^\s*"\(\([^"]*\/\)\?rtl\/[^"]*\.sv\)",\?$/\1/p' "$design")
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in $design"

# Apply a mutation to copies of the files that it names
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "$patch_file is missing"
    mapfile -t changed < <(sed -n 's/^+++ b\/\([^[:space:]]*\).*/\1/p' "$patch_file")
    [ ${#changed[@]} -gt 0 ] || fail "$patch_file names no file"
    for file in "${changed[@]}"; do
        mkdir -p "$out/mutant/$(dirname "$file")"
        cp "$file" "$out/mutant/$file"
    done
    patch -p1 -d "$out/mutant" < "$patch_file" > "$out/patch.log" 2>&1 || { cat "$out/patch.log"; fail "$patch_file does not apply"; }
    for index in "${!rtl[@]}"; do
        for file in "${changed[@]}"; do
            [ "${rtl[$index]}" = "$file" ] && rtl[$index]=$out/mutant/$file
        done
    done
    echo "four-state $run: RTL mutated by $patch_file (${changed[*]})"
fi

# Elaborate and build
echo "four-state $run: elaborating ${#rtl[@]} RTL files"
RTL="${rtl[*]}" OUT_VERILOG=$out/scu_top.v yosys -q -l "$out/elaborate.log" -c scripts/four_state_elaborate.tcl > /dev/null 2>&1 ||
    { tail -20 "$out/elaborate.log"; fail "elaboration failed"; }
cells=$PLATFORM/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ties=$PLATFORM/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
[ -f "$cells" ] || fail "$cells is missing"
[ -f "$ties" ] || fail "$ties is missing"
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" "$out/scu_top.v" sim/fakeram_256x128.sv sim/fakeram7_128x64.sv \
    sim/scu_pll_sim_pkg.sv sim/scu_pll_model.sv "$cells" "$ties" tb/four_state/four_state_tb.sv > "$out/build.log" 2>&1 ||
    { tail -20 "$out/build.log"; fail "build failed"; }

# Run
timeout "$time_limit" vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/run.log"
status=$?
[ $status -eq 124 ] && fail "simulation stopped after $time_limit s"
[ $status -eq 0 ] || fail "simulation ended with status $status"
elapsed=$(($(date +%s) - start))
grep -q "^four-state: PASS$" "$out/run.log" || fail "see $out/run.log ($elapsed s)"
echo "four-state $run: PASS in $elapsed s"
