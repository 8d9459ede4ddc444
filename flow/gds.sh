#!/usr/bin/env bash
# GDS of the final database, streamed by KLayout from the DEF with the kit's cell layouts
set -euo pipefail

flow_dir=$FLOW_DIR
platform=$FLOW_HOME/platforms/asap7
objects=$flow_dir/klayout
mkdir -p "$objects"

# The technology file names its LEFs relative to the DEF's folder, or the GDS loses its vias.
cp "$platform/lef/asap7_tech_1x_201209.lef" "$objects/tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$objects/fcp.lyt" \
  --lef-files "$objects/tech.lef" $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$platform/lef/fakeram7_256x256.lef" "$platform/lef/fakeram_32x46.lef" \
  --reference-dir "$flow_dir"

# The SRAM macros have no layout in the kit and stay empty cells, black boxes to sign-off.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=fcp \
  -rd in_def="$flow_dir/6_final.def" \
  -rd in_files="$(echo $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
  -rd seal_file= \
  -rd out_file="$flow_dir/6_final.gds" \
  -rd tech_file="$objects/fcp.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
