# Cabinet-RCU: RTL to GDS in ASAP7, lane slice and top.
SHELL := /bin/bash

include flow/flow.mk
include flow/top.mk
-include model/model.mk

.DEFAULT_GOAL := check
.PHONY: check function early

# what CI runs on every landing
check:
	scripts/run_checks.sh

# testbench, design rules and mutants on both levels
function:
	signoff run signoff/cabinet_rcu.toml --only lock,design,bench,coverage,mutants --out build/checks/function_top
	signoff run signoff/rcu_slice.toml --only lock,design,bench --out build/checks/function_slice

# constraints and taps before routing
early: slice-place top-synth
	signoff run signoff/rcu_slice.toml --early build/rcu_slice/results/3_place.odb --out build/checks/early_slice
	signoff run signoff/cabinet_rcu.toml --early build/cabinet_rcu/results/1_2_yosys.v --out build/checks/early_top
