#!/bin/bash
# Global routing stage, with a second try when design repair's incremental routing stops
# Usage: scripts/global_route.sh OPENROAD_COMMAND... SCRIPT
# OpenROAD's incremental global routing can stop with GRT-0183 (heap underflow in its 3D maze routing) on a buffer
# that repair_design has just inserted, and the session cannot go on after it. The stage then runs again from the
# clock tree's database with design repair on placement parasitics (GR_REPAIR_ON_PLACEMENT=1 in
# flow/global_route.tcl). Any other failure, or a second GRT-0183, fails the stage.
set -o pipefail
"$@"
status=$?
if [ $status = 0 ]; then
    exit 0
fi
echo "global_route.sh: the first try failed (exit $status); looking for GRT-0183"
# run_stage.sh keeps the stage's output in its log, which this script's own output goes to
if ! grep -q "ERROR GRT-0183" "$OUT/global_route.log" 2>/dev/null; then
    echo "global_route.sh: no GRT-0183 in $OUT/global_route.log, so the stage fails" >&2
    exit $status
fi
echo "global_route.sh: GRT-0183; running again with design repair on placement parasitics"
GR_REPAIR_ON_PLACEMENT=1 "$@"
