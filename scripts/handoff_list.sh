#!/bin/bash
# List the hand-off views and check each one
# Usage: handoff_list.sh HANDOFF_FOLDER
set -uo pipefail

folder=$1
status=0

# Check that a view exists, holds data and names its design
view() {
    local file=$1 pattern=$2
    if [ ! -s "$file" ]; then
        echo "handoff: $file is missing or empty" >&2
        status=1
    elif [ -n "$pattern" ] && ! head -c 4000000 "$file" | grep -a -c -- "$pattern" > /dev/null; then
        echo "handoff: $file does not hold '$pattern'" >&2
        status=1
    else
        printf "handoff: %-44s %12s bytes\n" "$file" "$(stat -c %s "$file")"
    fi
}

for level in scu_slice scu_top; do
    out=$folder/$level
    view "$out/$level.gds" ""
    view "$out/$level.lef" "^MACRO $level\$"
    for corner in SS TT FF; do
        view "$out/${level}_$corner.lib" "cell *( *\"*$level\"* *)"
        view "$out/${level}_${corner}_early.lib" "cell *( *\"*$level\"* *)"
    done
    view "$out/$level.v" "^module $level "
    view "$out/$level.spef" "^\*DESIGN \"$level\""
    for mode in func shift; do
        view "$out/$level.$mode.sdc" "^create_clock"
    done
done
[ $status = 0 ] && echo "handoff: every view of both levels is in $folder" || echo "handoff: FAILED, views missing or empty in $folder" >&2
exit $status
