ifeq ($(origin SLICE_ORFS),undefined)
include flow/flow.mk
endif

# cabinet_rcu
PROJECT_ROOT ?= .
TOP_BUILD = build/cabinet_rcu
TOP_RESULTS = $(TOP_BUILD)/results
TOP_KEYS = $(TOP_BUILD)/keys
TOP_SETTINGS = flow/common/common.mk flow/cabinet_rcu/config.mk flow/cabinet_rcu/sources.mk \
  FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME)
include flow/cabinet_rcu/sources.mk

# the slice as the top sees it
TOP_SLICE_VIEWS = $(SLICE_VIEWS)/rcu_slice.lef $(SLICE_VIEWS)/rcu_slice_SS.lib \
  $(SLICE_VIEWS)/rcu_slice_FF.lib
# The slice's views come from slice-abstract. Set TOP_SLICE_TARGET empty to take the views
# as they stand while that build is busy.
TOP_SLICE_TARGET ?= slice-abstract

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/cabinet_rcu/config.mk \
  PROJECT_ROOT=. \
  NUM_CORES=6 \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  YOSYS_EXE=$(shell command -v yosys) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: top-synth top-floorplan top-place

# the top's own logic, with rcu_slice a black box
top-synth:
	$(STAGE) $(TOP_KEYS)/synth.key $(TOP_RESULTS)/1_2_yosys.v \
	  $(TOP_SOURCES) $(TOP_SETTINGS) flow/common/synth.tcl flow/cabinet_rcu/synth_canonicalize.tcl -- \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys

# Synthesis reads no constraints, so the floorplan takes the current SDC.
top-floorplan: top-synth $(TOP_SLICE_TARGET)
	cp flow/cabinet_rcu/func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(STAGE) $(TOP_KEYS)/floorplan.key $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_RESULTS)/1_2_yosys.v $(TOP_SLICE_VIEWS) $(TOP_SETTINGS) flow/cabinet_rcu/layout.mk \
	  flow/cabinet_rcu/func.sdc \
	  flow/cabinet_rcu/geometry.tcl flow/cabinet_rcu/pins.tcl flow/cabinet_rcu/macros.tcl \
	  flow/cabinet_rcu/pdn.tcl flow/common/tapcell.tcl flow/common/scan_swap.tcl -- \
	  $(TOP_ORFS) do-1_synth do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_KEYS)/place.key $(TOP_RESULTS)/3_place.odb \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_SETTINGS) flow/cabinet_rcu/layout.mk flow/common/spares.tcl \
	  flow/common/scan_stitch.tcl flow/common/supplies.tcl -- \
	  $(TOP_ORFS) do-place
