ifeq ($(origin SLICE_ORFS),undefined)
include flow/flow.mk
include flow/top.mk
endif

# B0, the metal-only respin of each level: the patched RTL synthesized for the equivalence
# check, and the level's edits on spare cells and metal, made on its final A0 database
# (flow/b0/eco.tcl). The slice's B0 is made once, and the top reads its GDS and views.
B0_RTL ?= build/b0/rtl
ORFS_TOOLS = YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# B0_ROUTE_PASSES is the ECO router's -droute_end_iter (counted from 0). On the signed-off slice
# the ECO route stood at 4 to 6 violations from its eighth pass to its 64th (run b0-02), so
# it stops after twelve passes. While violations are left, a further round (at most B0_ROUNDS in
# all) starts again from the A0 database and also frees the signal nets that the earlier rounds'
# violations name: on the signed-off slice the second round left three markers of one spot,
# between a net that it had freed and one still held (run b0-02). A plain route mend of the first round's result
# (flow/common/route_mend.tcl) read 619 violations after its first pass and 153 after fourteen,
# since the ECO had cleared the cells' stored pin access; it was stopped (run b0-02).
# The router's own checker then reads the written database around the routed nets
# (flow/b0/check.tcl), since the router does not count corner spacing against the held wires,
# and its markers start further rounds too: on the signed-off slice three rounds read 2, 1 and 1
# such markers, each between a net routed in that round and a held one (run b0-03).
B0_ROUTE_PASSES ?= 12
B0_ROUNDS ?= 6
# Nets within this many microns of a changed net's pins are routed again too (flow/b0/eco.tcl).
# At 2 um the slice's ECO freed 1,248 nets; its router reported three markers, but sign-off's own
# route check read 227 on that database (corner spacing on M2 and M3, end-of-line on M2, M4 and
# M5), with an LVS short and two clock slews over 60 ps (run b0-02). So only the changed nets,
# and the nets that the rounds' violations name, are routed again.
B0_FREE_HALO_UM ?= 0

.PHONY: b0 b0-slice b0-slice-synth b0-slice-final b0-slice-steps b0-slice-views b0-slice-timing \
  b0-top b0-top-synth b0-top-final b0-top-steps b0-top-timing
b0: b0-slice b0-top

# rcu_slice
B0_SLICE_BUILD = build/rcu_slice_b0
B0_SLICE_RESULTS = $(B0_SLICE_BUILD)/results
B0_SLICE_KEYS = $(B0_SLICE_BUILD)/keys
B0_SLICE_VIEWS = $(B0_SLICE_BUILD)/views
B0_SLICE_SOURCES = $(patsubst rtl/%,$(B0_RTL)/%,$(SLICE_SOURCES))
B0_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/rcu_slice/config.mk \
  PROJECT_ROOT=. \
  NUM_CORES=$(FLOW_CORES) \
  WORK_HOME=$(B0_SLICE_BUILD) \
  RESULTS_DIR=$(B0_SLICE_RESULTS) \
  LOG_DIR=$(B0_SLICE_BUILD)/logs \
  REPORTS_DIR=$(B0_SLICE_BUILD)/reports \
  OBJECTS_DIR=$(B0_SLICE_BUILD)/objects \
  $(ORFS_TOOLS)
B0_SLICE_LAYOUT_ORFS = $(B0_SLICE_ORFS) SLICE_LAYOUT=1

b0-slice: b0-slice-synth b0-slice-views

b0-slice-synth: b0-rtl
	$(STAGE) $(B0_SLICE_KEYS)/synth.key $(B0_SLICE_RESULTS)/1_2_yosys.v \
	  $(B0_SLICE_SOURCES) $(SLICE_SETTINGS) flow/common/synth.tcl -- \
	  $(B0_SLICE_ORFS) VERILOG_FILES='$(B0_SLICE_SOURCES)' do-yosys-canonicalize do-yosys

b0-slice-final: slice-eco
	$(STAGE) $(B0_SLICE_KEYS)/final.key $(B0_SLICE_RESULTS)/6_final.gds \
	  $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.sdc $(SLICE_LAYOUT_SETTINGS) \
	  flow/b0.mk flow/b0/eco.tcl flow/b0/check.tcl flow/b0/slice.tcl B0_ROUTE_PASSES=$(B0_ROUTE_PASSES) \
	  B0_ROUNDS=$(B0_ROUNDS) B0_FREE_HALO_UM=$(B0_FREE_HALO_UM) -- \
	  $(MAKE) --no-print-directory -f flow/b0.mk b0-slice-steps

b0-slice-steps:
	mkdir -p $(B0_SLICE_RESULTS)
	cp $(SLICE_RESULTS)/6_final.odb $(B0_SLICE_RESULTS)/a0_final.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(B0_SLICE_RESULTS)/a0_final.sdc
	$(B0_SLICE_LAYOUT_ORFS) B0_EDITS=flow/b0/slice.tcl B0_ROUTE_PASSES=$(B0_ROUTE_PASSES) \
	  B0_FREE_HALO_UM=$(B0_FREE_HALO_UM) \
	  run RUN_SCRIPT=flow/b0/eco.tcl RUN_LOG_NAME_STEM=7_b0_eco
	$(B0_SLICE_LAYOUT_ORFS) B0_STEM=b0 run RUN_SCRIPT=flow/b0/check.tcl RUN_LOG_NAME_STEM=7_b0_check
	rm -f $(B0_SLICE_BUILD)/reports/b0_rounds_drc.rpt
	for round in $(wordlist 2,$(B0_ROUNDS),2 3 4 5 6); do \
	  grep -q "violation type" $(B0_SLICE_BUILD)/reports/b0_route_drc.rpt || break; \
	  cat $(B0_SLICE_BUILD)/reports/b0_route_drc.rpt >> $(B0_SLICE_BUILD)/reports/b0_rounds_drc.rpt; \
	  $(B0_SLICE_LAYOUT_ORFS) B0_EDITS=flow/b0/slice.tcl B0_ROUTE_PASSES=$(B0_ROUTE_PASSES) \
	    B0_FREE_HALO_UM=$(B0_FREE_HALO_UM) B0_ROUND_REPORT=$(B0_SLICE_BUILD)/reports/b0_rounds_drc.rpt \
	    run RUN_SCRIPT=flow/b0/eco.tcl RUN_LOG_NAME_STEM=7_b0_eco_round$$round || exit 1; \
	  $(B0_SLICE_LAYOUT_ORFS) B0_STEM=b0 run RUN_SCRIPT=flow/b0/check.tcl \
	    RUN_LOG_NAME_STEM=7_b0_check_round$$round || exit 1; \
	done
	$(B0_SLICE_LAYOUT_ORFS) do-finish do-gds

b0-slice-views: b0-slice-final
	for corner in SS TT FF; do \
	  $(STAGE) $(B0_SLICE_KEYS)/views_$$corner.key $(B0_SLICE_VIEWS)/rcu_slice_$$corner.lib \
	    $(B0_SLICE_KEYS)/final.key $(SLICE_LAYOUT_SETTINGS) flow/rcu_slice/func.sdc \
	    flow/common/abstract.tcl -- \
	    $(B0_SLICE_LAYOUT_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    ABSTRACT_CORNER=$$corner VIEWS_DIR=$(B0_SLICE_VIEWS) || exit 1; \
	done

# setup and hold at SS and FF on the extracted wires, through the changed pins
b0-slice-timing:
	$(B0_SLICE_LAYOUT_ORFS) B0_PINS='dsp_hold*_reg/D' run RUN_SCRIPT=flow/b0/timing.tcl \
	  RUN_LOG_NAME_STEM=7_b0_timing

# cabinet_rcu
B0_TOP_BUILD = build/cabinet_rcu_b0
B0_TOP_RESULTS = $(B0_TOP_BUILD)/results
B0_TOP_KEYS = $(B0_TOP_BUILD)/keys
B0_TOP_VIEWS = $(B0_TOP_BUILD)/views
B0_TOP_SOURCES = $(patsubst rtl/%,$(B0_RTL)/%,$(TOP_SOURCES))
B0_TOP_ARGS = PROJECT_ROOT=. \
  NUM_CORES=$(FLOW_CORES) \
  WORK_HOME=$(B0_TOP_BUILD) \
  RESULTS_DIR=$(B0_TOP_RESULTS) \
  LOG_DIR=$(B0_TOP_BUILD)/logs \
  REPORTS_DIR=$(B0_TOP_BUILD)/reports \
  OBJECTS_DIR=$(B0_TOP_BUILD)/objects \
  SLICE_VIEWS=$(B0_SLICE_VIEWS) \
  ADDITIONAL_GDS=$(B0_SLICE_RESULTS)/6_final.gds \
  $(ORFS_TOOLS)
B0_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/cabinet_rcu/config.mk $(B0_TOP_ARGS)
B0_TOP_BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/cabinet_rcu/backend.mk $(B0_TOP_ARGS)
B0_SLICE_TOP_VIEWS = $(B0_SLICE_VIEWS)/rcu_slice.lef $(B0_SLICE_VIEWS)/rcu_slice_SS.lib \
  $(B0_SLICE_VIEWS)/rcu_slice_FF.lib

b0-top: b0-top-synth b0-top-final

b0-top-synth: b0-rtl
	$(STAGE) $(B0_TOP_KEYS)/synth.key $(B0_TOP_RESULTS)/1_2_yosys.v \
	  $(B0_TOP_SOURCES) $(TOP_SETTINGS) flow/common/synth.tcl flow/cabinet_rcu/synth_canonicalize.tcl -- \
	  $(B0_TOP_ORFS) VERILOG_FILES='$(B0_TOP_SOURCES)' do-yosys-canonicalize do-yosys

# The claim gates' nets are found through the A0 top's synthesized netlist where the flow
# renamed them. Rounds follow while the router or its checker reads violations, as for the slice:
# run b0-06 routed in one round and left 9 corner-spacing markers beside the new nets.
b0-top-final: top-final b0-slice-views
	$(STAGE) $(B0_TOP_KEYS)/final.key $(B0_TOP_RESULTS)/6_final.gds \
	  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/1_2_yosys.v \
	  $(TOP_BACKEND_SETTINGS) $(B0_SLICE_TOP_VIEWS) $(B0_SLICE_RESULTS)/6_final.gds \
	  flow/b0/eco.tcl flow/b0/check.tcl flow/b0/top.tcl B0_ROUTE_PASSES=$(B0_ROUTE_PASSES) \
	  B0_ROUNDS=$(B0_ROUNDS) B0_FREE_HALO_UM=$(B0_FREE_HALO_UM) -- \
	  $(MAKE) --no-print-directory -f flow/b0.mk b0-top-steps

b0-top-steps:
	mkdir -p $(B0_TOP_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(B0_TOP_RESULTS)/a0_final.odb
	cp $(TOP_RESULTS)/6_final.sdc $(B0_TOP_RESULTS)/a0_final.sdc
	$(B0_TOP_BACKEND_ORFS) B0_EDITS=flow/b0/top.tcl B0_SYNTH=$(TOP_RESULTS)/1_2_yosys.v \
	  B0_ROUTE_PASSES=$(B0_ROUTE_PASSES) B0_FREE_HALO_UM=$(B0_FREE_HALO_UM) \
	  run RUN_SCRIPT=flow/b0/eco.tcl RUN_LOG_NAME_STEM=7_b0_eco
	$(B0_TOP_BACKEND_ORFS) B0_STEM=b0 run RUN_SCRIPT=flow/b0/check.tcl RUN_LOG_NAME_STEM=7_b0_check
	rm -f $(B0_TOP_BUILD)/reports/b0_rounds_drc.rpt
	for round in $(wordlist 2,$(B0_ROUNDS),2 3 4 5 6); do \
	  grep -q "violation type" $(B0_TOP_BUILD)/reports/b0_route_drc.rpt || break; \
	  cat $(B0_TOP_BUILD)/reports/b0_route_drc.rpt >> $(B0_TOP_BUILD)/reports/b0_rounds_drc.rpt; \
	  $(B0_TOP_BACKEND_ORFS) B0_EDITS=flow/b0/top.tcl B0_SYNTH=$(TOP_RESULTS)/1_2_yosys.v \
	    B0_ROUTE_PASSES=$(B0_ROUTE_PASSES) B0_FREE_HALO_UM=$(B0_FREE_HALO_UM) \
	    B0_ROUND_REPORT=$(B0_TOP_BUILD)/reports/b0_rounds_drc.rpt \
	    run RUN_SCRIPT=flow/b0/eco.tcl RUN_LOG_NAME_STEM=7_b0_eco_round$$round || exit 1; \
	  $(B0_TOP_BACKEND_ORFS) B0_STEM=b0 run RUN_SCRIPT=flow/b0/check.tcl \
	    RUN_LOG_NAME_STEM=7_b0_check_round$$round || exit 1; \
	done
	$(B0_TOP_BACKEND_ORFS) do-finish do-gds

# Views of the B0 top, one corner a session, from the functional SDC, as for A0 (flow/top.mk).
.PHONY: b0-top-views
b0-top-views: b0-top-final
	for corner in SS TT FF; do \
	  $(STAGE) $(B0_TOP_KEYS)/views_$$corner.key $(B0_TOP_VIEWS)/cabinet_rcu_$$corner.lib \
	    $(B0_TOP_KEYS)/final.key $(TOP_BACKEND_SETTINGS) flow/cabinet_rcu/func.sdc \
	    flow/common/abstract.tcl -- \
	    $(B0_TOP_BACKEND_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    ABSTRACT_CORNER=$$corner VIEWS_DIR=$(B0_TOP_VIEWS) FLOW_SDC_FILE=flow/cabinet_rcu/func.sdc || exit 1; \
	done

b0-top-timing:
	$(B0_TOP_BACKEND_ORFS) B0_NETS='u_alloc.g_b0*enable' run RUN_SCRIPT=flow/b0/timing.tcl \
	  RUN_LOG_NAME_STEM=7_b0_timing

# A0 against B0 at each level: cells in place, the spare gates of each change, and the layers
.PHONY: script-revisions
script-revisions: b0-slice-final b0-top-final
	scripts/compare_revisions.tcl $(SLICE_RESULTS)/6_final.odb $(B0_SLICE_RESULTS)/6_final.odb \
	  $(SLICE_RESULTS)/6_final.gds $(B0_SLICE_RESULTS)/6_final.gds
	scripts/compare_revisions.tcl $(TOP_RESULTS)/6_final.odb $(B0_TOP_RESULTS)/6_final.odb \
	  $(TOP_RESULTS)/6_final.gds $(B0_TOP_RESULTS)/6_final.gds

# make signoff compares the two revisions too
signoff-scripts: script-revisions
