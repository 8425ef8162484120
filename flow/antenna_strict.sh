#!/bin/bash
# Strict antenna deck on a GDS
set -euo pipefail

# Give the deck absolute paths, since it resolves its report against the
# GDS's folder
gds=$(realpath "$1")
top_cell=$2
out=$(realpath -m "$3")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

# Count only diodes over 0.16 um2 as protection, and no driver that the
# kit's deck would count. The copy is checked, because a changed kit deck
# would leave the substitutions unmade and the run as lenient as the kit's.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" >"$out/strict.drc"
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if ! grep -q -F "$pattern" "$out/strict.drc"; then
    echo "[antenna] FAIL the strict copy of $deck_dir/antenna.drc lacks: $pattern"
    exit 1
  fi
done
if grep -q -F 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc"; then
  echo "[antenna] FAIL the strict copy still counts drivers as diodes"
  exit 1
fi

# Run the deck
echo "[antenna] running the strict deck on $gds ($top_cell), log in $out/antenna.log"
start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top_cell" -rd report="$out/antenna.lyrdb" \
     >"$out/antenna.log" 2>&1 || [[ ! -s $out/antenna.lyrdb ]]; then
  tail -20 "$out/antenna.log"
  echo "[antenna] FAIL the deck did not finish"
  exit 1
fi
echo "[antenna] deck done in $(( $(date +%s) - start )) s"
