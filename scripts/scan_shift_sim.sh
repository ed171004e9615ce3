#!/bin/bash
# Scan shift simulation of one level

set -o pipefail
if [ $# -lt 3 ]; then
    echo "usage: scripts/scan_shift_sim.sh slice|top RUN NETLIST [SLICE_NETLIST]" >&2
    exit 2
fi
level=$1
run=$2
netlist=$3
slice_netlist=${4:-$netlist}
out=${SCAN_OUT:-build/simcheck}
slice_log=${SCAN_SLICE_LOG:-build/scu_slice/global_place.log}
top_log=${SCAN_TOP_LOG:-build/scu_top/global_place.log}
margin=${SCAN_MARGIN:-200}
run_length=${SCAN_RUN_LENGTH:-8}
cell_models=${SCAN_CELLS:-own}
time_limit=${SCAN_TIME_LIMIT:-1800}
log=$out/scan_$run.log
start=$(date +%s)

fail() {
    echo "scan-shift $run: FAIL, $*"
    exit 1
}

# Check the inputs
mkdir -p "$out"
for file in "$netlist" "$slice_netlist" "$slice_log"; do
    [ -f "$file" ] || fail "$file is missing"
done
case $level in
    slice) chains=2 ;;
    top) chains=12; [ -f "$top_log" ] || fail "$top_log is missing" ;;
    *) fail "unknown level $level" ;;
esac

# Read the chain lengths that the flow reported
# The top's chains 2s and 2s + 1 are chains 0 and 1 of slice s.
declare -A flow
report='s/^scan: chain \([0-9]*\) in the [a-z]* domain has \([0-9]*\) flops$/\1 \2/p'
while read -r chain count; do
    if [ "$level" = slice ]; then
        flow[$chain]=$count
    else
        for slice in 0 1 2 3; do
            flow[$((2 * slice + chain))]=$count
        done
    fi
done < <(sed -n "$report" "$slice_log")
if [ "$level" = top ]; then
    while read -r chain count; do
        [ "$chain" -ge 8 ] && flow[$chain]=$count
    done < <(sed -n "$report" "$top_log")
fi
longest=0
for ((chain = 0; chain < chains; chain++)); do
    [ -n "${flow[$chain]}" ] || fail "the flow's log reports no length for chain $chain"
    [ "${flow[$chain]}" -gt "$longest" ] && longest=${flow[$chain]}
done

# Count the scan flops in the netlists
# A spare flip-flop whose clock is still on its group's tie net is no scan flop yet.
count_flops() {
    local all spares
    all=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$1" || true)
    spares=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ (spare_[0-9]+_[0-9]+)_flop[0-9]+ \(\.CLK\(\1_low_net\)' "$1" || true)
    echo $((all - spares))
}
flops=$(count_flops "$netlist")
[ "$level" = top ] && flops=$((flops + 4 * $(count_flops "$slice_netlist")))

# Build the cell models and the simulation
echo "scan-shift $run: building $netlist"
case $cell_models in
    own) echo "scan-shift $run: sequential cells from the testbench's models" ;;
    *) echo "scan-shift $run: sequential cells from the $cell_models models" ;;
esac
tclsh scripts/scan_shift_sim_cells.tcl "$out/scan_${run}_cells.v" "$cell_models" || fail "cell models not written"
sources=("$out/scan_${run}_cells.v" "$netlist" sim/fakeram_256x128.sv)
defines=()
if [ "$level" = top ]; then
    sources+=("$slice_netlist" sim/fakeram7_128x64.sv sim/scu_pll_sim_pkg.sv sim/scu_pll_model.sv)
    defines=(-DSCAN_TOP)
fi
iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$out/scan_$run.vvp" "${sources[@]}" tb/scan/scan_shift_tb.sv \
    > "$out/scan_${run}_build.log" 2>&1 || { tail -20 "$out/scan_${run}_build.log"; fail "build failed"; }

# Shift the pattern
cycles=$((longest + margin))
echo "scan-shift $run: shifting $cycles cycles through $chains chains (flow's longest $longest, margin $margin)"
timeout "$time_limit" vvp -n "$out/scan_$run.vvp" +shift_cycles=$cycles +run_length=$run_length 2>&1 | tee "$log"
status=$?
[ $status -eq 124 ] && fail "simulation stopped after $time_limit s"
[ $status -eq 0 ] || fail "simulation ended with status $status"

# Compare each chain with the flow
failed=0
measured_total=0
printf '%-6s %-8s %-9s %-13s %s\n' chain flow measured polarity result
for ((chain = 0; chain < chains; chain++)); do
    line=$(grep "^scan chain $chain: " "$log" || true)
    result=pass
    if [[ $line =~ length\ ([0-9]+),\ (inverted|not\ inverted),\ ([0-9]+)\ bits\ compared,\ ([0-9]+)\ wrong,\ ([0-9]+)\ unknown ]]; then
        length=${BASH_REMATCH[1]}
        polarity=${BASH_REMATCH[2]}
        measured_total=$((measured_total + length))
        [ "${BASH_REMATCH[4]}" -ne 0 ] && result="${BASH_REMATCH[4]} wrong bits"
        [ "${BASH_REMATCH[5]}" -ne 0 ] && result="${BASH_REMATCH[5]} unknown bits"
        # Each scan flop drives the chain from QN, so a chain of odd length inverts.
        parity="not inverted"
        [ $((length % 2)) -eq 1 ] && parity=inverted
        [ "$polarity" != "$parity" ] && result="polarity against length"
        [ "$length" -ne "${flow[$chain]}" ] && result="length differs from the flow"
    elif [[ $line =~ FAILED,\ (.*)$ ]]; then
        length=-
        polarity=-
        result=${BASH_REMATCH[1]}
    else
        length=-
        polarity=-
        result="no result"
    fi
    [ "$result" = pass ] || failed=$((failed + 1))
    printf '%-6s %-8s %-9s %-13s %s\n' "$chain" "${flow[$chain]}" "$length" "$polarity" "$result"
done
grep -q "^scan: PASS" "$log" || { failed=$((failed + 1)); echo "scan-shift $run: the testbench did not pass"; }

# Check that every scan flop lies on a chain
echo "scan-shift $run: $measured_total flops on the chains, $flops scan flops in the netlist"
if [ "$measured_total" -ne "$flops" ]; then
    failed=$((failed + 1))
    echo "scan-shift $run: chain lengths and scan flop count differ"
fi

elapsed=$(($(date +%s) - start))
if [ $failed -ne 0 ]; then
    fail "$failed problems in $elapsed s"
fi
echo "scan-shift $run: PASS, $chains chains, $flops flops, $elapsed s"
