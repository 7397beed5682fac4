# Cabinet-RCU: RTL to GDS in ASAP7, lane slice and top.
SHELL := /bin/bash

include flow/flow.mk
include flow/top.mk
include flow/b0.mk
-include model/model.mk
include tests/b0/b0.mk

.DEFAULT_GOAL := check
.PHONY: check function early

# what CI runs on every landing
check:
	scripts/run_checks.sh

# testbench, design rules and mutants on both levels
function:
	signoff run signoff/cabinet_rcu.toml --only lock,design,bench,coverage,mutants --out build/checks/function_top
	signoff run signoff/rcu_slice.toml --only lock,design,bench --out build/checks/function_slice

# B0's second-line rule in simulation, with each claim gate driven as B0 drives it; the last
# run counts one query on two ports as two and must fail
.PHONY: b0-check
b0-check:
	tests/b0/run.sh a0 1
	tests/b0/run.sh b0 1 2 3
	! tests/b0/run.sh broken 1

# B0: the frozen RTL in a copy, with the metal-only changes in eco/ applied to it
B0_RTL = build/b0/rtl
.PHONY: b0-rtl
b0-rtl:
	rm -rf $(B0_RTL)
	mkdir -p $(dir $(B0_RTL))
	cp -r rtl $(B0_RTL)
	for patch in eco/*.patch; do patch -s -d $(dir $(B0_RTL)) -p1 < $$patch || exit 1; done

# constraints and taps before routing
early: slice-place top-synth
	signoff run signoff/rcu_slice.toml --early build/rcu_slice/results/3_place.odb --out build/checks/early_slice
	signoff run signoff/cabinet_rcu.toml --early build/cabinet_rcu/results/1_2_yosys.v --out build/checks/early_top

# Sign-off of every level, rebuilt from a clean checkout to GDS, then the project's own checks.
# It takes hours and runs outside CI. Each level's sign-off names the builds that it reads, and
# -k goes on past a failure, so a level whose build or sign-off fails stops only what reads it;
# make still exits with an error.
.PHONY: signoff signoff-slice signoff-top signoff-slice-b0 signoff-top-b0 signoff-scripts handoff \
  top-scan-sim
signoff:
	$(MAKE) --no-print-directory -k signoff-slice signoff-top signoff-slice-b0 signoff-top-b0 \
	  signoff-scripts

signoff-slice: slice-final slice-views slice-scan-sim
	signoff run signoff/rcu_slice.toml --out build/signoff/rcu_slice

signoff-top: top-final top-scan-sim
	signoff run signoff/cabinet_rcu.toml --out build/signoff/cabinet_rcu

signoff-slice-b0: b0-slice
	signoff run signoff/rcu_slice_b0.toml --out build/signoff/rcu_slice_b0

signoff-top-b0: b0-top
	signoff run signoff/cabinet_rcu_b0.toml --out build/signoff/cabinet_rcu_b0

SCRIPT_CHECKS = script-flat-timing script-x-after-reset script-spares script-utilization \
  script-pin-order script-vt-share script-faults
.PHONY: $(SCRIPT_CHECKS)
signoff-scripts: $(SCRIPT_CHECKS)
$(filter-out script-x-after-reset,$(SCRIPT_CHECKS)): slice-final top-final
script-faults: b0-slice-final

script-flat-timing:
	scripts/flat_timing.tcl --out build/checks/flat_timing $(SLICE_RESULTS)/6_final.v \
	  $(SLICE_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef

script-x-after-reset:
	scripts/x_after_reset.sh design.json build/checks/x_after_reset

script-spares:
	scripts/check_spares.tcl $(SLICE_RESULTS)/6_final.odb
	scripts/check_spares.tcl $(TOP_RESULTS)/6_final.odb

script-utilization:
	scripts/check_utilization.tcl $(TOP_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.odb
	scripts/check_utilization.tcl $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb

script-pin-order:
	scripts/check_pin_order.tcl $(SLICE_RESULTS)/6_final.odb flow/rcu_slice/pin_order.txt
	scripts/check_pin_order.tcl $(TOP_RESULTS)/6_final.odb flow/cabinet_rcu/pin_order.txt

script-vt-share:
	scripts/check_vt_share.tcl $(SLICE_RESULTS)/6_final.odb
	scripts/check_vt_share.tcl $(TOP_RESULTS)/6_final.odb

# each check above fails on its bad input
script-faults:
	scripts/run_script_faults.sh $(SLICE_RESULTS) $(TOP_RESULTS)

# a pattern through every chain of the top's final netlist, the slices' chains included
top-scan-sim: top-final slice-final
	scripts/scan_shift_sim.py $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/reports/scan_chains.txt \
	  $(TOP_BUILD)/scan_sim --top cabinet_rcu --clock clk --clock pclk \
	  --block rcu_slice:$(SLICE_RESULTS)/6_final.v:$(SLICE_BUILD)/reports/scan_chains.txt \
	  --model tb/macros/fakeregfile_128x64.v

# Hand-off views of each level and revision for chip integration (scripts/handoff.sh): GDS,
# abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, the constraints of both modes and the
# recorded pin order.
HANDOFF = build/handoff
handoff: slice-views top-views b0-slice-views b0-top-views
	scripts/handoff.sh rcu_slice A0 $(SLICE_RESULTS) $(SLICE_VIEWS) flow/rcu_slice $(HANDOFF)/A0/rcu_slice
	scripts/handoff.sh cabinet_rcu A0 $(TOP_RESULTS) $(TOP_VIEWS) flow/cabinet_rcu $(HANDOFF)/A0/cabinet_rcu
	scripts/handoff.sh rcu_slice B0 $(B0_SLICE_RESULTS) $(B0_SLICE_VIEWS) flow/rcu_slice $(HANDOFF)/B0/rcu_slice
	scripts/handoff.sh cabinet_rcu B0 $(B0_TOP_RESULTS) $(B0_TOP_VIEWS) flow/cabinet_rcu $(HANDOFF)/B0/cabinet_rcu
