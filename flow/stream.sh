#!/usr/bin/env bash
# Stream final.def with the kit's layouts, then add the seal ring and the fill
set -euo pipefail

build=$1
layouts=$2
platform=$FLOW_HOME/platforms/ihp-sg13g2
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Layer table
# The technology file must find its LEFs relative to the DEF's folder, or the
# stream loses every signal via with only a warning.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
    "$platform/lef/sg13g2_io.lef" "$platform/lef/bondpad_70x70.lef" \
    "$sram_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" "$sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
    "$sram_lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef" \
  --reference-dir "$build" \
  --map-files "$platform/sg13g2.map"

# Merge
# The SRAMs' empty bit cell placeholders are allowed to stay empty.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=kerala_tnr \
  -rd in_def="$build/final.def" \
  -rd in_files="$layouts" \
  -rd seal_file="" \
  -rd out_file="$build/final_merged.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="$platform/sg13g2.map" \
  -r "$FLOW_HOME/util/def2stream.py"

# Seal ring around the whole die, in the design's own top cell
die=$(awk '/^DIEAREA/ {print ($7 - $3) / 1000.0; exit}' "$build/final.def")
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
klayout -n sg13g2 -zz -r "$scripts/sealring.py" \
  -rd width="$die" -rd height="$die" \
  -rd input="$build/final_merged.gds" -rd output="$build/final_sealed.gds"

# Fill
# Our own fill replaces the kit's filler.py, whose Activ and GatPoly step runs
# for tens of minutes on this die and whose metal fill leaves Metal2 under 35%.
# TopMetal1 and TopMetal2 stay above 40% without fill, so they get none.
klayout -zz -r "$(dirname "$0")/fill.py" \
  -rd input_file="$build/final_sealed.gds" -rd output_file="$build/final.gds"
