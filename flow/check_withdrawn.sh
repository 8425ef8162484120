#!/bin/bash
# Withdrawn macro check
set -uo pipefail

withdrawn="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Search netlists, DEFs, databases and floorplan scripts unless files are given
if [[ $# -gt 0 ]]; then
  files=("$@")
else
  mapfile -t files < <(find rtl flow build/dht_part build/dht_top build/kit \
    \( -name '*.v' -o -name '*.sv' -o -name '*.def' -o -name '*.odb' -o -name '*.lef' -o -name '*.lib' \
       -o -name 'floorplan*.tcl' \) -type f 2>/dev/null)
fi
echo "[check] searching ${#files[@]} files for withdrawn macros"
if [[ ${#files[@]} -eq 0 ]]; then
  echo "[check] FAIL nothing to search"
  exit 1
fi

found=0
for macro in $withdrawn; do
  while read -r file; do
    echo "[check] FAIL $file names $macro"
    found=1
  done < <(grep -l -a -F "$macro" "${files[@]}" 2>/dev/null)
done
if [[ $found -ne 0 ]]; then
  exit 1
fi
echo "[check] pass no withdrawn macro named"
