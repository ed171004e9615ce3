#!/bin/bash
# Run a flow stage when the content of its inputs has changed
# Usage: run_stage.sh STAMP INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift
stage=$(basename "$stamp" .stamp)

# Hash the inputs, the command and the settings that the stages read
for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "stage $stage: missing input $file" >&2
        exit 1
    fi
done
digest=$( { sha256sum "${inputs[@]}" | cut -d' ' -f1; printf '%s\n' "$*"; env | grep -E '^(DESIGN|OUT|RTL|PERIOD_PS|MAP_LIBS|DFF_LIB|DONT_USE|ABC_DRIVER|TIE_HIGH|TIE_LOW|BLACKBOXES|BLACKBOX_LIBS|KEEP_MODULES|CLOCK_GATE_MIN|CLOCK_GATE_COUNT_ONLY|CLOCK_GATE_SPAN|CLOCK_GATE_ESTIMATE|CLOCK_DELAY_STAGES|CLOCK_BALANCE_THRESHOLD|ABC_SOP_BALANCING|SDC|PLACE_DENSITY|SCAN_CHAINS|CORNER|CORNERS|MAX_ROUTING_LAYER|MIN_ROUTING_LAYER|HOLD_MARGIN|FINAL_HOLD_MARGIN|SPARE_PITCH|SPARE_HALO|SPARE_ROWS|TECH_LEF|CELL_LEFS|SLOW_LIBS|TYPICAL_LIBS|FAST_LIBS|MACRO_[A-Z_]+)=' | sort; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage $stage: inputs unchanged, skipped"
    exit 0
fi

# Run it and keep its log
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
log=$(dirname "$stamp")/$stage.log
echo "stage $stage: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    echo "stage $stage: FAILED after $(( $(date +%s) - start )) s, last lines of $log:" >&2
    tail -n 25 "$log" >&2
    exit 1
fi
echo "$digest" > "$stamp"
echo "stage $stage: done in $(( $(date +%s) - start )) s"
