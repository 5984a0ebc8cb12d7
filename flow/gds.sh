#!/bin/bash
# Streams the final DEF to GDS with the kit's standard-cell and SRAM layouts merged in.
# Run-time copies of the technology files go to $FLOW_DIR/gds; nothing is written elsewhere.
set -euo pipefail
flow_dir=${FLOW_DIR:-build/flow}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
masters="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist"
work=$flow_dir/gds
mkdir -p "$work"
cp "$platform/lef/sg13g2_tech.lef" "$work/klayout_tech.lef"
lefs="$work/klayout_tech.lef $platform/lef/sg13g2_stdcell.lef"
gds="$platform/gds/sg13g2_stdcell.gds"
for master in $masters; do
  lefs="$lefs $sram/lef/$master.lef"
  gds="$gds $sram/gds/$master.gds"
done
# The LEF paths in the .lyt count from the DEF's folder.
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
  --output "$work/klayout.lyt" --lef-files $lefs --reference-dir "$flow_dir" \
  --map-files "$platform/sg13g2.map"
# The SRAM layouts hold empty bit-cell placeholders, which the platform lists.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=wsb -rd in_def="$flow_dir/final.def" -rd in_files="$gds" \
  -rd seal_file="" -rd out_file="$flow_dir/final.gds" -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s "$flow_dir/final.gds"
