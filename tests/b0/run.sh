#!/usr/bin/env bash
# usage: tests/b0/run.sh a0|b0|broken [seed...]
set -euo pipefail

mode=$1
shift
seeds=("${@:-1}")
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/b0_check/$mode
jobs=${B0_CHECK_JOBS:-3}

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"

# B0's metal change: each claim gate's second input from !(second_line & few_left)
gate='      .enable (1'"'"'b1),'
b0_gate='      .enable (!(second_line[p] \&\& few_left[p])),'
defines=()
case $mode in
  a0) ;;
  b0|broken)
    grep -qF "$gate" "$work/rtl/rcu_alloc.sv"
    sed -i "s/^$gate\$/$b0_gate/" "$work/rtl/rcu_alloc.sv"
    grep -q 'enable (!(second_line\[p\] && few_left\[p\]))' "$work/rtl/rcu_alloc.sv"
    defines+=(+define+B0_RULE)
    ;;
  *)
    echo "unknown mode $mode" >&2
    exit 2
    ;;
esac

# a deliberate fault: the lower ports are counted without telling one query from two
if [ "$mode" = broken ]; then
  sed -i 's/(pending\[q\] \&\& pending\[r\] \&\& !same\[r\]\[q\])/(pending[q] \&\& pending[r])/' \
    "$work/rtl/rcu_alloc.sv"
  ! grep -q 'pending\[r\] && !same\[r\]\[q\]' "$work/rtl/rcu_alloc.sv"
fi

# the kit's clock gate, as a latch and an AND
cat > "$work/cells.v" << 'EOF_CELLS'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
EOF_CELLS

sources=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              "$root/design.json"); do
  sources+=("$work/$file")
done

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module b0_tb -Mdir "$work/obj" "${defines[@]}" \
  "$work/cells.v" "$root/tb/macros/fakeregfile_64x64.v" "$root/tb/macros/fakeregfile_128x64.v" \
  "${sources[@]}" "$root/tests/b0/b0_rule_check.sv" "$root/tests/b0/b0_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; exit 1; }

status=0
for seed in "${seeds[@]}"; do
  log=$work/seed_$seed.log
  (cd "$root" && "$work/obj/Vb0_tb" +seed="$seed") > "$log" 2>&1 || true
  grep "^B0 CHECK" "$log" | sed "s/^/$mode seed $seed: /" || true
  if grep -q '^B0 BENCH PASS' "$log" && ! grep -q 'B0 CHECK FAIL\|%Error' "$log"; then
    echo "$mode seed $seed: PASS"
  else
    grep -m 3 'B0 CHECK FAIL\|B0 BENCH FAIL\|%Error' "$log" | sed "s/^/$mode seed $seed: /" || true
    echo "$mode seed $seed: FAIL"
    status=1
  fi
done
exit $status
