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
       -o -name '*.gds' -o -name 'floorplan*.tcl' \) -type f 2>/dev/null)
fi
echo "[check] searching ${#files[@]} files for withdrawn macros"
if [[ ${#files[@]} -eq 0 ]]; then
  echo "[check] FAIL nothing to search"
  exit 1
fi

# Fail on a named file that is not there, because grep would skip it
found=0
for file in "${files[@]}"; do
  if [[ ! -f $file ]]; then
    echo "[check] FAIL $file is missing"
    found=1
  fi
done

# Search text and databases for the names
for macro in $withdrawn; do
  while read -r file; do
    echo "[check] FAIL $file names $macro"
    found=1
  done < <(grep -l -a -F "$macro" "${files[@]}" 2>/dev/null)
done

# Read the cell names of each GDS with KLayout, which judges the cells
# that the stream holds and not just any text in it
for file in "${files[@]}"; do
  [[ $file == *.gds && -f $file ]] || continue
  echo "[check] reading the cells of $file"
  cells=$("${PYTHON_EXE:-missing-python}" - "$file" <<'PYTHON'
import sys
import klayout.db

layout = klayout.db.Layout()
layout.read(sys.argv[1])
for cell in layout.each_cell():
    print(cell.name)
PYTHON
  )
  if [[ $? -ne 0 || -z $cells ]]; then
    echo "[check] FAIL could not read the cells of $file with KLayout (PYTHON_EXE=${PYTHON_EXE:-unset})"
    found=1
    continue
  fi
  for macro in $withdrawn; do
    if grep -q -x -F "$macro" <<<"$cells"; then
      echo "[check] FAIL $file has the cell $macro"
      found=1
    fi
  done
done
if [[ $found -ne 0 ]]; then
  exit 1
fi
echo "[check] pass no withdrawn macro named"
