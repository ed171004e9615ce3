#!/bin/bash
# Final files of a metal-only ECO
# Usage: scripts/eco_final.sh OPENROAD_COMMAND...  (OUT, SDC, CORNERS and the top's views in the environment)
# The routed ECO is extracted and timed at both corners, and its database, parasitics, DEF and netlist become the
# final files. No repair runs, because a metal-only change can add no cell.
set -eo pipefail
"$@" scripts/eco_extraction_copy.tcl | grep "^eco:"
echo "eco: extracting route"
ECO_INPUT=route_rc "$@" flow/extract.tcl
cp "$OUT/route.odb" "$OUT/final.odb"
cp "$OUT/route_rc.spef" "$OUT/final.spef"
cp "$OUT/route_rc_timing.rpt" "$OUT/final_timing.rpt"
cp "$OUT/route_rc.misses" "$OUT/final.misses"
ECO_INPUT=final FINAL=1 NO_EXTRACT=1 "$@" flow/extract.tcl
echo "eco: final files written, $(cat "$OUT/final.misses") timing misses"
