#!/bin/bash
# SRAM kit set-up
set -euo pipefail

source_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
kit_dir=${1:-build/kit}
withdrawn="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Start from an empty copy so that nothing withdrawn survives a kit update
rm -rf "$kit_dir"/{lef,lib,gds,verilog}
mkdir -p "$kit_dir"/{lef,lib,gds,verilog}

# Copy every single-port view except the withdrawn shapes
count=0
for lef in "$source_dir"/lef/RM_IHPSG13_1P_*.lef; do
  macro=$(basename "$lef" .lef)
  if [[ " $withdrawn " == *" $macro "* ]]; then
    echo "kit: skip withdrawn $macro"
    continue
  fi
  cp "$lef" "$kit_dir/lef/"
  cp "$source_dir"/lib/"$macro"_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m55C}.lib "$kit_dir/lib/"
  cp "$source_dir/gds/$macro.gds" "$kit_dir/gds/"
  cp "$source_dir/verilog/$macro.v" "$kit_dir/verilog/"
  count=$((count + 1))
done

# Keep the behavioral core that the macro models instantiate
cp "$source_dir"/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$kit_dir/verilog/"

# Refuse a kit that still holds a withdrawn view
for macro in $withdrawn; do
  if ls "$kit_dir"/*/"$macro"* >/dev/null 2>&1; then
    echo "kit: FAIL $macro is still in $kit_dir"
    exit 1
  fi
done
(cd "$kit_dir" && find lef lib gds verilog -type f | sort | xargs md5sum) > "$kit_dir/manifest.txt"
echo "kit: $count macros in $kit_dir"
