#!/bin/bash
# Hand-off view links
set -uo pipefail

level=$1
out=$2
build=build/$level
handoff=$build/handoff
case $level in
  dht_part) abstract=$build/dht_part.lef models=$build ;;
  dht_top) abstract=$handoff/dht_top.lef models=$handoff ;;
  *) echo "[check] FAIL no views for level $level"; exit 1 ;;
esac

# Pair each view with the build result it stands for
views=(
  "$level.gds $build/final.gds"
  "$level.lef $abstract"
  "$level.v $build/final.v"
  "${level}_scan_chains.txt $build/scan_chains.txt"
)
for corner in slow typ fast; do
  views+=("${level}_$corner.lib $models/${level}_$corner.lib")
  views+=("${level}_$corner.spef $build/final_$corner.spef")
  views+=("${level}_${corner}_clocks.txt $handoff/${level}_func_${corner}_clocks.txt")
  for mode in func shift; do
    views+=("${level}_${mode}_$corner.sdc $handoff/${level}_${mode}_$corner.sdc")
  done
done

# Link every view, and fail on any that is missing or empty
mkdir -p "$out"
manifest=$out/MANIFEST.partial
: > "$manifest"
missing=0
for pair in "${views[@]}"; do
  read -r name source <<< "$pair"
  if [[ ! -s $source ]]; then
    echo "[check] FAIL $level view $name: $source is missing or empty"
    missing=$((missing + 1))
    continue
  fi
  ln -sfn "$(realpath --relative-to="$out" "$source")" "$out/$name"
  echo "$(md5sum < "$source" | cut -d' ' -f1) $name $source" >> "$manifest"
done
if [[ $missing -ne 0 ]]; then
  echo "[check] FAIL $level: $missing of ${#views[@]} views missing"
  exit 1
fi
mv "$manifest" "$out/MANIFEST"
echo "[check] pass $level: ${#views[@]} views linked in $out, listed in $out/MANIFEST"
