#!/bin/bash
# Timing ECO in rounds on a routed level
# Usage: scripts/eco.sh OPENROAD_COMMAND...  (OUT, SDC, CORNERS and the level's views in the environment)
# Each round extracts the last database in a session of its own, then repairs and routes incrementally in the
# next. Up to three rounds run, and setup paths that still fail then get SLVT cells; the last database is the
# final one.
set -eo pipefail
openroad_command=("$@")
input=route
for round in 1 2 3 4; do
    echo "eco: extracting $input"
    ECO_INPUT=$input "${openroad_command[@]}" flow/extract.tcl
    misses=$(cat "$OUT/$input.misses")
    if [ "$misses" = 0 ] || [ $round = 4 ]; then
        break
    fi
    echo "eco: round $round on $input"
    # Route the nets of pins left without access (DRT-1231) again from scratch, and try the round once more
    reroute="$OUT/eco_reroute_$round.txt"
    rm -f "$reroute"
    for attempt in 1 2 3; do
        if ECO_INPUT=$input ECO_ROUND=$round ECO_REROUTE="$reroute" "${openroad_command[@]}" flow/eco.tcl \
                2>&1 | tee "$OUT/eco_$round.log"; then
            break
        fi
        pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$OUT/eco_$round.log" \
            | sed 's/\\//g')
        if [ -z "$pins" ] || [ $attempt = 3 ]; then
            echo "eco: round $round failed" >&2
            exit 1
        fi
        echo "$pins" >> "$reroute"
        echo "eco: round $round again, with the nets of $(echo "$pins" | wc -l) pins without access routed afresh"
    done
    input=eco_$round
done

# Swap the cells of any setup paths still failing to SLVT, which needs no routing
if [ "$misses" != 0 ]; then
    echo "eco: threshold swap on $input"
    ECO_INPUT=$input "${openroad_command[@]}" flow/eco_vt.tcl
    input=eco_vt
    ECO_INPUT=$input "${openroad_command[@]}" flow/extract.tcl
fi

echo "eco: writing the final files from $input"
cp "$OUT/$input.odb" "$OUT/final.odb"
cp "$OUT/$input.spef" "$OUT/final.spef"
cp "$OUT/${input}_timing.rpt" "$OUT/final_timing.rpt"
cp "$OUT/$input.misses" "$OUT/final.misses"
ECO_INPUT=final FINAL=1 NO_EXTRACT=1 "${openroad_command[@]}" flow/extract.tcl
