#!/usr/bin/env bash
# The checks of every landing. Each runs with its own log under build/checks; the last line
# counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/checks
mkdir -p "$logs"
passed=0
failed=0
names=()

# signoff's verdict must be PARTIAL or better; make's exit code decides the rest
run() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "FAIL  $name (log: $logs/$name.log)"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# a background flow step: its exit code, with its own log shown on failure
finished() {
  cat "$logs/$1.log"
  return "$(cat "$logs/$1.rc")"
}

# the flow runs beside the benches
( make --no-print-directory slice-place > "$logs/slice_place.log" 2>&1; echo $? > "$logs/slice_place.rc" ) &
flow_slice=$!
( make --no-print-directory top-synth > "$logs/top_synth.log" 2>&1; echo $? > "$logs/top_synth.rc" ) &
flow_top=$!

run function_top signoff run signoff/cabinet_rcu.toml --only lock,design,bench,coverage,mutants \
  --out build/checks/function_top
run function_slice signoff run signoff/rcu_slice.toml --only lock,design,bench --out build/checks/function_slice

# B0: the patched copy of the RTL, with the bench under B0's rule
run b0_rtl make --no-print-directory b0-rtl
run function_b0_top signoff run signoff/cabinet_rcu_b0.toml --only lock,design,bench \
  --out build/checks/function_b0_top
run function_b0_slice signoff run signoff/rcu_slice_b0.toml --only lock,design,bench \
  --out build/checks/function_b0_slice

wait $flow_slice
run slice_place finished slice_place
run early_slice signoff run signoff/rcu_slice.toml --early build/rcu_slice/results/3_place.odb \
  --out build/checks/early_slice
wait $flow_top
run top_synth finished top_synth
run early_top signoff run signoff/cabinet_rcu.toml --early build/cabinet_rcu/results/1_2_yosys.v \
  --out build/checks/early_top

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
