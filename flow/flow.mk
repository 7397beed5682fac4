FLOW_HOME ?= /opt/orfs/flow
# Thread count, pinned: placement and routing repeat exactly only at a fixed count.
FLOW_CORES ?= 12
STAGE = flow/common/stage.sh

# The platform's own list bars SDF* and ICG*, which scan and clock gating need, and it overrides a
# design's setting, so the list goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# rcu_slice
SLICE_BUILD = build/rcu_slice
SLICE_RESULTS = $(SLICE_BUILD)/results
SLICE_KEYS = $(SLICE_BUILD)/keys
SLICE_SETTINGS = flow/common/common.mk flow/rcu_slice/config.mk \
  FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME)
include flow/rcu_slice/sources.mk

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/rcu_slice/config.mk \
  PROJECT_ROOT=. \
  NUM_CORES=$(FLOW_CORES) \
  WORK_HOME=$(SLICE_BUILD) \
  RESULTS_DIR=$(SLICE_RESULTS) \
  LOG_DIR=$(SLICE_BUILD)/logs \
  REPORTS_DIR=$(SLICE_BUILD)/reports \
  OBJECTS_DIR=$(SLICE_BUILD)/objects \
  YOSYS_EXE=$(shell command -v yosys) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-cts slice-grt slice-route \
  slice-final slice-eco slice-eco-steps slice-views slice-abstract slice-scan-sim slice-image

slice-synth:
	$(STAGE) $(SLICE_KEYS)/synth.key $(SLICE_RESULTS)/1_synth.odb \
	  $(SLICE_SOURCES) flow/rcu_slice/sources.mk $(SLICE_SETTINGS) flow/common/synth.tcl flow/rcu_slice/func.sdc -- \
	  $(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Keyed on the netlist rather than on the sources, so that a change that leaves the netlist as it
# was (a comment or a simulation check) stops at synthesis.
slice-floorplan: slice-synth
	$(STAGE) $(SLICE_KEYS)/floorplan.key $(SLICE_RESULTS)/2_floorplan.odb \
	  $(SLICE_RESULTS)/1_2_yosys.v flow/rcu_slice/func.sdc $(SLICE_SETTINGS) \
	  flow/rcu_slice/floorplan.tcl flow/rcu_slice/pdn.tcl \
	  flow/common/tapcell.tcl flow/common/scan_swap.tcl -- \
	  $(SLICE_ORFS) do-floorplan

slice-place: slice-floorplan
	$(STAGE) $(SLICE_KEYS)/place.key $(SLICE_RESULTS)/3_place.odb \
	  $(SLICE_KEYS)/floorplan.key $(SLICE_SETTINGS) flow/common/spares.tcl \
	  flow/common/scan_stitch.tcl -- \
	  $(SLICE_ORFS) do-place
	$(MAKE) --no-print-directory -f flow/flow.mk slice-check

# held to the constraints, the floorplan, the scan targets and the Vt mix
slice-check:
	$(SLICE_ORFS) run RUN_SCRIPT=flow/common/place_check.tcl RUN_LOG_NAME_STEM=place_check
	$(SLICE_ORFS) run RUN_SCRIPT=scripts/check_slice_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check
	$(SLICE_ORFS) run RUN_SCRIPT=scripts/check_vt_share.tcl RUN_LOG_NAME_STEM=vt_share_check

# From the clock tree on, the stages read flow/rcu_slice/layout.mk as well.
SLICE_LAYOUT_ORFS = $(SLICE_ORFS) SLICE_LAYOUT=1
SLICE_LAYOUT_SETTINGS = flow/rcu_slice/layout.mk flow/common/layer_rc.tcl

slice-cts: slice-place
	$(STAGE) $(SLICE_KEYS)/cts.key $(SLICE_RESULTS)/4_cts.odb \
	  $(SLICE_KEYS)/place.key $(SLICE_LAYOUT_SETTINGS) flow/rcu_slice/func.sdc \
	  flow/common/cts_detach.tcl flow/common/cts_post.tcl flow/rcu_slice/post_cts.tcl \
	  flow/common/scan_reorder.tcl -- \
	  $(SLICE_LAYOUT_ORFS) do-cts

slice-grt: slice-cts
	$(STAGE) $(SLICE_KEYS)/grt.key $(SLICE_RESULTS)/5_1_grt.odb \
	  $(SLICE_KEYS)/cts.key $(SLICE_LAYOUT_SETTINGS) flow/rcu_slice/global_route.tcl \
	  flow/rcu_slice/global_route_slews.tcl -- \
	  $(SLICE_LAYOUT_ORFS) do-5_1_grt

slice-route: slice-grt
	$(STAGE) $(SLICE_KEYS)/route.key $(SLICE_RESULTS)/5_route.odb \
	  $(SLICE_KEYS)/grt.key $(SLICE_LAYOUT_SETTINGS) -- \
	  $(SLICE_LAYOUT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, netlist, parasitics and GDS
slice-final: slice-route
	$(STAGE) $(SLICE_KEYS)/final.key $(SLICE_RESULTS)/6_final.gds \
	  $(SLICE_KEYS)/route.key $(SLICE_LAYOUT_SETTINGS) -- \
	  $(SLICE_LAYOUT_ORFS) do-finish do-gds

# ECO on the routed database, as flow/common/eco.tcl describes. It starts from the route as the
# route stage left it, kept as 5_routed.odb whenever the route is new, and writes 5_route.odb,
# from which the final database, netlist, parasitics and GDS are made again.
# The memories' clock buffers go to RVT first. Then, as at the top, cells on paths with less than
# 5 ps of setup go to a faster Vt where their outputs keep 10 ps of hold (flow/common/eco_setup.tcl):
# run slice-11 read 27 ps less setup on its extracted wires than on global-route wires at its worst
# path. Last, drivers of slews within 5% of the 320 ps limit, and the clock drivers of port
# registers clocked more than 40 ps after the mean (47 ps allowed), go to a faster Vt, and on each
# path with less than 5 ps of hold the cell nearest its endpoint that can goes to a slower Vt where
# 20 ps of setup stays.
SLICE_ECO = ECO_SLEW_LIMIT_PS=320 ECO_SLEW_MARGIN=5 ECO_SKEW_PS=40 ECO_HOLD_PS=5 ECO_HOLD_SETUP_PS=20 \
  ECO_SETUP_PS=5 ECO_SETUP_HOLD_PS=10
slice-eco: slice-final
	cmp -s $(SLICE_KEYS)/route.key $(SLICE_KEYS)/routed.key || \
	  { cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_routed.odb && \
	    cp $(SLICE_KEYS)/route.key $(SLICE_KEYS)/routed.key; }
	$(STAGE) $(SLICE_KEYS)/eco.key $(SLICE_RESULTS)/6_final.gds \
	  $(SLICE_KEYS)/routed.key $(SLICE_LAYOUT_SETTINGS) flow/common/eco_extract.tcl \
	  flow/common/route_mend.tcl flow/common/route_mend_nets.tcl ROUTE_MEND_HALO_UM=$(ROUTE_MEND_HALO_UM) \
	  flow/rcu_slice/eco_memory_clock.tcl flow/common/eco_setup.tcl flow/common/eco.tcl $(SLICE_ECO) -- \
	  $(MAKE) --no-print-directory -f flow/flow.mk slice-eco-steps

# A route that ended with violations is mended first: their nets, and those with wires within
# ROUTE_MEND_HALO_UM of their boxes, are routed again among the other wires
# (flow/common/route_mend.tcl). Run slice-14's mends of its one violation read 269 violations
# after eight passes at 2 um (350 nets), 85 after eight at 0.5 um (59 nets), and 1 after seven at
# 0 um, the violation's own net, which it then held (runs/slice-15-16-pin-edge.rst).
ROUTE_MEND_HALO_UM = 0
slice-eco-steps:
	if grep -q "violation type" $(SLICE_BUILD)/reports/5_route_drc.rpt; then \
	  $(SLICE_LAYOUT_ORFS) ROUTE_MEND_HALO_UM=$(ROUTE_MEND_HALO_UM) run RUN_SCRIPT=flow/common/route_mend.tcl \
	    RUN_LOG_NAME_STEM=7_0_route_mend; \
	else cp $(SLICE_RESULTS)/5_routed.odb $(SLICE_RESULTS)/5_mended.odb; fi
	$(SLICE_LAYOUT_ORFS) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=7_1_eco_extract
	$(SLICE_LAYOUT_ORFS) run RUN_SCRIPT=flow/rcu_slice/eco_memory_clock.tcl RUN_LOG_NAME_STEM=7_2_eco_memory_clock
	$(SLICE_LAYOUT_ORFS) $(SLICE_ECO) ECO_INPUT=5_eco_memory.odb run RUN_SCRIPT=flow/common/eco_setup.tcl RUN_LOG_NAME_STEM=7_3_eco_setup
	$(SLICE_LAYOUT_ORFS) $(SLICE_ECO) ECO_INPUT=5_eco_setup.odb run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=7_4_eco
	$(SLICE_LAYOUT_ORFS) do-finish do-gds

# Views for the top from the final database, one corner a session, or the fast view takes the
# slow clock-to-output.
SLICE_VIEWS = $(SLICE_BUILD)/views
slice-views: slice-eco
	for corner in SS TT FF; do \
	  $(STAGE) $(SLICE_KEYS)/views_$$corner.key $(SLICE_VIEWS)/rcu_slice_$$corner.lib \
	    $(SLICE_KEYS)/eco.key $(SLICE_LAYOUT_SETTINGS) flow/rcu_slice/func.sdc \
	    flow/common/abstract.tcl -- \
	    $(SLICE_LAYOUT_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    ABSTRACT_CORNER=$$corner VIEWS_DIR=$(SLICE_VIEWS) || exit 1; \
	done

slice-abstract: slice-views

# Early views from the clock-tree database, for trials of the top while the slice is routed
# (flow/common/early_views.tcl): make -f flow/top.mk top-place SLICE_VIEWS=$(SLICE_EARLY_VIEWS)
# TOP_BUILD=build/SOME_TRIAL. Nothing signed off or handed off reads them.
SLICE_EARLY_VIEWS = $(SLICE_BUILD)/early_views
.PHONY: slice-early-views
slice-early-views: slice-cts
	for corner in SS FF; do \
	  $(STAGE) $(SLICE_KEYS)/early_views_$$corner.key $(SLICE_EARLY_VIEWS)/rcu_slice_$$corner.lib \
	    $(SLICE_KEYS)/cts.key $(SLICE_LAYOUT_SETTINGS) flow/rcu_slice/func.sdc \
	    flow/common/early_views.tcl -- \
	    $(SLICE_LAYOUT_ORFS) run RUN_SCRIPT=flow/common/early_views.tcl \
	    RUN_LOG_NAME_STEM=early_views_$$corner ABSTRACT_CORNER=$$corner \
	    VIEWS_DIR=$(SLICE_EARLY_VIEWS) || exit 1; \
	done

# a pattern through every chain of the final netlist
slice-scan-sim: slice-eco
	scripts/scan_shift_sim.py $(SLICE_RESULTS)/6_final.v $(SLICE_BUILD)/reports/scan_chains.txt \
	  $(SLICE_BUILD)/scan_sim

# layout picture for the documents, cut to a small palette
slice-image: slice-eco
	LAYOUT_ODB=$(SLICE_RESULTS)/6_final.odb LAYOUT_IMAGE=$(SLICE_BUILD)/rcu_slice_layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/layout_image.tcl
	mkdir -p doc/images
	convert $(SLICE_BUILD)/rcu_slice_layout.png -colors 32 PNG8:doc/images/rcu_slice_layout.png
