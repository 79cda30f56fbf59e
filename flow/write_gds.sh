#!/usr/bin/env bash
# GDS from the final DEF
set -euo pipefail

gds_dir=$BUILD_DIR/gds
mkdir -p "$gds_dir"

# Technology for KLayout, with LEF paths that count from the DEF's folder
cp "$TECH_LEF" "$BUILD_DIR/klayout_tech.lef"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$gds_dir/klayout.lyt" \
  --lef-files "$BUILD_DIR/klayout_tech.lef" $CELL_LEFS $MACRO_LEFS $LEVEL_LEFS \
  --reference-dir "$BUILD_DIR"

# Merge the cells' layouts under the routed top cell
GDS_ALLOW_EMPTY="$GDS_ALLOW_EMPTY" klayout -zz \
  -rd design_name="$LEVEL" \
  -rd in_def="$BUILD_DIR/$FINAL_STAGE.def" \
  -rd in_files="$GDS_FILES" \
  -rd seal_file="" \
  -rd out_file="$BUILD_DIR/$FINAL_STAGE.gds" \
  -rd tech_file="$gds_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
echo "gds: $BUILD_DIR/$FINAL_STAGE.gds"
