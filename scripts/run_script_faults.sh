#!/usr/bin/env bash
# usage: scripts/run_script_faults.sh [SLICE_RESULTS] [TOP_RESULTS] [SLICE_B0_RESULTS]
# Each of the project's own checks on a bad input from tests/cases, which it must fail with its
# own finding. Defaults are the final databases of both levels and the top's floorplan and
# placement, and the slice's B0.
set -uo pipefail
cd "$(dirname "$0")/.."
slice=${1:-build/rcu_slice/results}
top=${2:-build/cabinet_rcu/results}
slice_b0=${3:-build/rcu_slice_b0/results}
out=build/script_faults
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# NAME PATTERN COMMAND...: the command must fail and print PATTERN
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed on its bad input (log $out/$name.log)"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$out/$name.log"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check failed without '$pattern' (log $out/$name.log)"
    tail -n 5 "$out/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# NAME CASE IN: a database broken by a case script, or nothing when the script fails
broken() {
  if FAULT_IN=$3 FAULT_OUT=$out/$1.odb openroad -no_init -no_splash -exit "tests/cases/$2" \
      > "$out/$1.fault.log" 2>&1; then
    echo "$out/$1.odb"
  else
    echo "$out/$1.missing.odb"
  fi
}

tests/cases/flat_timing_heavy_wires.py "$slice/6_final.spef" "$out/heavy_wires.spef"
expect_failure flat_timing "FAIL SS func: setup WNS" \
  scripts/flat_timing.tcl --out "$out/flat_timing" "$slice/6_final.v" "$out/heavy_wires.spef"

mkdir -p "$out/x_after_reset"
cp -r design.json rtl tb "$out/x_after_reset/"
patch -s -p1 -d "$out/x_after_reset" < tests/cases/x_after_reset_skid_count.patch
expect_failure x_after_reset "x_after_reset: ret0_ready is x" \
  scripts/x_after_reset.sh "$out/x_after_reset/design.json" "$out/x_after_reset/sim"

expect_failure spares "spare cells take" \
  scripts/check_spares.tcl "$(broken spares spares_every_other_cluster.tcl "$slice/6_final.odb")"

expect_failure utilization "channel 2-3 is" \
  scripts/check_utilization.tcl "$(broken utilization utilization_wide_channel.tcl "$top/2_floorplan.odb")" \
  "$slice/2_floorplan.odb"

expect_failure pin_order "moved: recorded" \
  scripts/check_pin_order.tcl "$(broken pin_order pin_order_swapped.tcl "$slice/6_final.odb")" \
  flow/rcu_slice/pin_order.txt

expect_failure vt_share "SLVT is .* above 28%" \
  scripts/check_vt_share.tcl "$(broken vt_share slice_slvt_heavy.tcl "$slice/6_final.odb")"

expect_failure top_floorplan "pins away from its slice's middle" \
  env ODB="$(broken top_floorplan top_memory_turned.tcl "$top/3_place.odb")" \
  openroad -no_init -no_splash -exit scripts/top_floorplan.tcl

expect_failure top_band_tracks "need more than 75% of the band's tracks" \
  env ODB="$(broken top_band_tracks top_band_blocked.tcl "$top/3_place.odb")" \
  openroad -no_init -no_splash -exit scripts/top_band_tracks.tcl

# The chain report is the one that the clock stage's reorder wrote, so the case breaks the clock
# stage's database, whose chains it lists in order; on the placed database the report's order is
# not the netlist's, and the case's relink closed a loop instead of skipping a flop.
mkdir -p "$out/scan_reorder"
cp "$top/../reports/scan_chains.txt" "$out/scan_reorder/scan_chains.txt"
expect_failure scan_reorder "in the netlist misses" \
  env REPORTS_DIR="$out/scan_reorder" openroad -no_init -no_splash -exit \
  -db "$(FAULT_CHAINS=$out/scan_reorder/scan_chains.txt \
    broken scan_reorder top_scan_link_moved.tcl "$top/4_cts.odb")" flow/common/scan_reorder.tcl

expect_failure compare_revisions "base cell dsp_hold" \
  scripts/compare_revisions.tcl "$slice/6_final.odb" \
  "$(broken compare_revisions b0_base_cell_moved.tcl "$slice_b0/6_final.odb")" \
  "$slice/6_final.gds" "$slice_b0/6_final.gds"

# The B0 top's edit needs exactly one input of each claim gate on a tie-high cell.
expect_failure b0_claim_gate_untied "has 0 of its 2 inputs on a tie-high cell" \
  env ODB="$(broken b0_claim_gate_untied b0_claim_gate_untied.tcl "$top/3_place.odb")" \
  B0_SYNTH="$top/1_2_yosys.v" openroad -no_init -no_splash -exit scripts/b0_top_edit.tcl
expect_failure b0_claim_gate_both_tied "has 2 of its 2 inputs on a tie-high cell" \
  env ODB="$(broken b0_claim_gate_both_tied b0_claim_gate_both_tied.tcl "$top/3_place.odb")" \
  B0_SYNTH="$top/1_2_yosys.v" openroad -no_init -no_splash -exit scripts/b0_top_edit.tcl

echo "faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
