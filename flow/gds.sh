#!/bin/bash
# Stream the final DEF to GDS with the platform's cells and layer map
set -euo pipefail
build=$1
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$build/gds"

# Point a run-time copy of the platform's technology file at the LEFs the DEF was written with
cp "$platform/lef/asap7_tech_1x_201209.lef" "$build/gds/tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/gds/klayout.lyt" --reference-dir "$build" \
  --lef-files "$build/gds/tech.lef" "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
  "$platform"/lef/{fakeram_256x128,fakeram7_256x34,fakeram7_64x256,fakeregfile_64x64}.lef

# Merge the cell layouts; the kit's macros are abstracts with no layout
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name=ruteng_ra -rd in_def="$build/final.def" \
  -rd in_files="$(ls "$platform"/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds | tr '\n' ' ')" \
  -rd seal_file="" -rd out_file="$build/final.gds" -rd tech_file="$build/gds/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/final.gds"
