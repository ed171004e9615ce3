#!/bin/bash
# Timing ECO in rounds on a routed level
# Usage: scripts/eco.sh OPENROAD_COMMAND...  (OUT, SDC, CORNERS and the level's views in the environment)
# Each round extracts the last database in a session of its own, then repairs and routes incrementally in the
# next. Up to three rounds run; the last database is the final one.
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
    ECO_INPUT=$input ECO_ROUND=$round "${openroad_command[@]}" flow/eco.tcl
    input=eco_$round
done

echo "eco: writing the final files from $input"
cp "$OUT/$input.odb" "$OUT/final.odb"
cp "$OUT/$input.spef" "$OUT/final.spef"
cp "$OUT/${input}_timing.rpt" "$OUT/final_timing.rpt"
cp "$OUT/$input.misses" "$OUT/final.misses"
ECO_INPUT=final FINAL=1 NO_EXTRACT=1 "${openroad_command[@]}" flow/extract.tcl
