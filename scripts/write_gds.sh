#!/bin/bash
# Stream a level's final DEF to GDS
# Usage: write_gds.sh OUT DESIGN [MACRO_GDS...]
# The technology file is made at run time beside the DEF, since KLayout finds its LEFs relative to the DEF's folder.
set -euo pipefail

out=$1
design=$2
shift 2
macro_gds=("$@")
platform=$FLOW_HOME/platforms/asap7

# Make the technology file with the kit's LEFs and the level's macro LEFs
echo "gds: writing $out/klayout.lyt"
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt --output $out/klayout.lyt \
    --lef-files $TECH_LEF $CELL_LEFS $MACRO_LEFS --reference-dir $out

# Merge the DEF with the cells' GDS
# The SRAM views and the PLL have no layout here, so their cells stay empty and are checked as black boxes.
cells=$(ls $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
echo "gds: streaming $out/final.def with ${#macro_gds[@]} macro layouts"
GDS_ALLOW_EMPTY='fakeram.*|scu_pll' klayout -zz -rd design_name=$design -rd in_def=$out/final.def \
    -rd in_files="$cells ${macro_gds[*]}" -rd seal_file="" -rd out_file=$out/final.gds \
    -rd tech_file=$out/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py > $out/gds_stream.log 2>&1 || {
    tail -20 $out/gds_stream.log >&2
    echo "gds: FAILED" >&2
    exit 1
}
if grep -q "^\[ERROR\]" $out/gds_stream.log; then
    grep "^\[ERROR\]" $out/gds_stream.log >&2
    echo "gds: FAILED" >&2
    exit 1
fi
ls -l $out/final.gds | awk '{print "gds: " $NF " is " $5 " bytes"}'
