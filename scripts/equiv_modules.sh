#!/usr/bin/env bash
# Proves modules of the RTL equal to their text at an earlier revision, for changes that are
# meant to keep the function (structure for synthesis or layout). Each module is read twice, the
# earlier text renamed, both flattened, and Yosys's equivalence passes pair their ports and
# registers by name: equiv_simple over two cycles, then equiv_induct. Exit 0 only when every
# pairing is proven.
# usage: scripts/equiv_modules.sh REVISION MODULE...
# The module under test may be given as FILE=MODULE to compare against another text of it (a
# deliberately broken copy, to see the check fail).
set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 2 ]; then
  echo "usage: $0 REVISION MODULE..." >&2
  exit 2
fi
revision=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
for arg in "$@"; do
  if [[ "$arg" == *=* ]]; then
    gate_file=${arg%%=*}
    module=${arg#*=}
  else
    module=$arg
    gate_file=rtl/$module.sv
  fi
  if ! git show "$revision:rtl/$module.sv" > "$work/${module}_gold.sv" 2>/dev/null; then
    echo "FAIL  $module: no rtl/$module.sv at $revision"
    status=1
    continue
  fi
  sed -i "s/^module $module\\b/module ${module}_gold/" "$work/${module}_gold.sv"
  others=()
  for file in rtl/*.sv; do
    [ "$file" = "rtl/$module.sv" ] || others+=("$PWD/$file")
  done
  gate_path=$(realpath "$gate_file")
  cat > "$work/$module.ys" <<YS
read_slang -D SYNTHESIS ${others[*]} $work/${module}_gold.sv $gate_path --top ${module}_gold --top $module
proc
flatten ${module}_gold $module
opt_clean
async2sync
equiv_make ${module}_gold $module equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
YS
  if TMPDIR=/tmp yosys -q -l "$work/$module.log" "$work/$module.ys" > /dev/null 2>&1; then
    echo "PASS  $module: $(grep -o 'Found [0-9]* \$equiv cells' "$work/$module.log" | tail -1), all proven"
  else
    echo "FAIL  $module: $(grep -E 'unproven|ERROR' "$work/$module.log" | tail -1)"
    status=1
  fi
done
exit $status
