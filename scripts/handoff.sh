#!/usr/bin/env bash
# Hand-off views of one level and revision for chip integration.
# usage: handoff.sh LEVEL REVISION RESULTS_DIR VIEWS_DIR FLOW_DIR OUT_DIR
#   LEVEL      rcu_slice or cabinet_rcu
#   REVISION   A0 or B0
#   RESULTS_DIR the level's flow results (6_final.gds, 6_final.v, 6_final.spef)
#   VIEWS_DIR  the level's views (LEVEL.lef, LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib)
#   FLOW_DIR   the level's flow settings (func.sdc, shift.sdc, pin_order.txt)
#   OUT_DIR    where the views go; emptied first
# Every view must exist and be non-empty, or the script stops with an error naming it.
set -euo pipefail

if [ $# -ne 6 ]; then
  sed -n '2,9p' "$0" >&2
  exit 2
fi
level=$1 revision=$2 results=$3 views=$4 flow=$5 out=$6

need() {
  if [ ! -s "$1" ]; then
    echo "handoff.sh: $level $revision: $1 is missing or empty" >&2
    exit 1
  fi
}

sources=("$results/6_final.gds" "$results/6_final.v" "$results/6_final.spef"
  "$views/$level.lef" "$views/${level}_SS.lib" "$views/${level}_TT.lib" "$views/${level}_FF.lib"
  "$flow/func.sdc" "$flow/shift.sdc" "$flow/pin_order.txt")
for file in "${sources[@]}"; do
  need "$file"
done

rm -rf "$out"
mkdir -p "$out"
cp "$results/6_final.gds" "$out/$level.gds"
cp "$results/6_final.v" "$out/$level.v"
cp "$views/$level.lef" "$out/$level.lef"
for corner in SS TT FF; do
  cp "$views/${level}_$corner.lib" "$out/${level}_$corner.lib"
  # The kit has one set of extraction rules, so the wires' parasitics are the same at each
  # corner; each corner gets its own file so that a corner's timing names its parasitics.
  cp "$results/6_final.spef" "$out/${level}_$corner.spef"
done
cp "$flow/func.sdc" "$out/${level}_func.sdc"
cp "$flow/shift.sdc" "$out/${level}_shift.sdc"
cp "$flow/pin_order.txt" "$out/${level}_pin_order.txt"

{
  echo "$level $revision hand-off views, written by scripts/handoff.sh"
  echo "from $(git rev-parse --short HEAD 2>/dev/null || echo 'an unknown commit')"
  echo
  echo "The SPEF of each corner is the one extraction of the routed block: ASAP7's"
  echo "extraction rules have a single set, and SS, TT and FF differ only in the cells."
  echo
  (cd "$out" && sha256sum -- *)
} > "$out/MANIFEST.txt"
echo "handoff.sh: $level $revision: $(ls "$out" | wc -l) files in $out"
