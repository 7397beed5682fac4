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

# The slice as the top sees it. Views that exist are taken as they stand, and the floorplan
# reruns when their content changes. Missing views are built by slice-abstract.
TOP_SLICE_VIEWS = $(SLICE_VIEWS)/rcu_slice.lef $(SLICE_VIEWS)/rcu_slice_SS.lib \
  $(SLICE_VIEWS)/rcu_slice_FF.lib
$(TOP_SLICE_VIEWS) &:
	$(MAKE) --no-print-directory slice-abstract

TOP_ORFS_ARGS = PROJECT_ROOT=. \
  NUM_CORES=12 \
  WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  YOSYS_EXE=$(shell command -v yosys) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/cabinet_rcu/config.mk $(TOP_ORFS_ARGS)

.PHONY: top-synth top-floorplan top-place top-check top-grt top-ir top-image top-cts top-route-grt top-route \
  top-eco top-eco-steps top-final top-views

# the top's own logic, with rcu_slice a black box
top-synth:
	$(STAGE) $(TOP_KEYS)/synth.key $(TOP_RESULTS)/1_2_yosys.v \
	  $(TOP_SOURCES) $(TOP_SETTINGS) flow/common/synth.tcl flow/cabinet_rcu/synth_canonicalize.tcl -- \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys

# Synthesis reads no constraints, so the floorplan takes the current SDC.
top-floorplan: top-synth $(TOP_SLICE_VIEWS)
	cp flow/cabinet_rcu/func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(STAGE) $(TOP_KEYS)/floorplan.key $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_RESULTS)/1_2_yosys.v $(TOP_SLICE_VIEWS) $(TOP_SETTINGS) flow/cabinet_rcu/layout.mk \
	  flow/cabinet_rcu/func.sdc \
	  flow/cabinet_rcu/geometry.tcl flow/cabinet_rcu/pins.tcl flow/cabinet_rcu/macros.tcl \
	  flow/cabinet_rcu/fences.tcl \
	  flow/cabinet_rcu/pdn.tcl flow/common/tapcell.tcl flow/common/scan_swap.tcl -- \
	  $(TOP_ORFS) do-1_synth do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_KEYS)/place.key $(TOP_RESULTS)/3_place.odb \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_SETTINGS) flow/cabinet_rcu/layout.mk flow/common/spares.tcl \
	  flow/cabinet_rcu/fences_release.tcl flow/cabinet_rcu/place_repair.tcl flow/cabinet_rcu/strip.tcl \
	  flow/cabinet_rcu/anchors.tcl \
	  flow/common/scan_stitch.tcl flow/common/supplies.tcl -- \
	  $(TOP_ORFS) do-place

# held to the constraints, the floorplan, the pin plan and the band's east-west tracks
top-check:
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/place_check.tcl RUN_LOG_NAME_STEM=place_check
	ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/top_floorplan.tcl
	ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/top_pin_order.tcl
	scripts/check_pin_order.tcl $(TOP_RESULTS)/3_place.odb flow/cabinet_rcu/pin_order.txt
	scripts/check_utilization.tcl $(TOP_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.odb
	ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/top_band_tracks.tcl

# placed timing at SS in functional mode, then a global route that may overflow
top-grt: top-place
	$(STAGE) $(TOP_KEYS)/grt.key $(TOP_RESULTS)/3_place_grt.odb \
	  $(TOP_KEYS)/place.key $(TOP_SETTINGS) flow/cabinet_rcu/layout.mk flow/cabinet_rcu/func.sdc \
	  flow/cabinet_rcu/place_report.tcl flow/cabinet_rcu/global_route.tcl -- \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/cabinet_rcu/place_report.tcl RUN_LOG_NAME_STEM=place_report

# static drop at TT with the bumps of the floorplan, on the placed top
top-ir:
	$(TOP_ORFS) run RUN_SCRIPT=flow/cabinet_rcu/ir_report.tcl RUN_LOG_NAME_STEM=ir_report \
	  IR_ODB=$(TOP_RESULTS)/3_place.odb

# placement picture for the documents, cut to a small palette
top-image:
	ODB=$(TOP_RESULTS)/3_place.odb PICTURE=$(TOP_BUILD)/cabinet_rcu_placement.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/top_picture.tcl
	mkdir -p doc/images
	convert $(TOP_BUILD)/cabinet_rcu_placement.png -colors 32 PNG8:doc/images/cabinet_rcu_placement.png

# final layout picture for the documents, as the slice's (slice-image)
.PHONY: top-layout-image
top-layout-image: top-final
	LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_IMAGE=$(TOP_BUILD)/cabinet_rcu_layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/layout_image.tcl
	mkdir -p doc/images
	convert $(TOP_BUILD)/cabinet_rcu_layout.png -colors 32 PNG8:doc/images/cabinet_rcu_layout.png

# From the clock tree on, the stages read flow/cabinet_rcu/backend.mk, which adds their settings
# to the configuration.
TOP_BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/cabinet_rcu/backend.mk $(TOP_ORFS_ARGS)
TOP_BACKEND_SETTINGS = $(TOP_SETTINGS) flow/cabinet_rcu/layout.mk flow/cabinet_rcu/backend.mk \
  flow/cabinet_rcu/layer_rc.tcl flow/common/layer_rc.tcl

# Clock tree balanced against the slices' own latency, then the port budgets again and repair
# at SS and FF.
top-cts: top-place
	$(STAGE) $(TOP_KEYS)/cts.key $(TOP_RESULTS)/4_cts.odb \
	  $(TOP_KEYS)/place.key $(TOP_BACKEND_SETTINGS) $(TOP_SLICE_VIEWS) flow/cabinet_rcu/func.sdc \
	  flow/cabinet_rcu/backend.sdc flow/cabinet_rcu/pre_cts.tcl flow/common/cts_detach.tcl \
	  flow/cabinet_rcu/post_cts.tcl flow/common/scan_reorder.tcl flow/common/cts_post.tcl \
	  flow/cabinet_rcu/hold_mopup.tcl -- \
	  $(TOP_BACKEND_ORFS) do-cts

# Global route with repair, which stops on any overflow, saved as a stage of its own, then
# detailed route with antenna repair and filler cells.
top-route-grt: top-cts
	$(STAGE) $(TOP_KEYS)/route_grt.key $(TOP_RESULTS)/5_1_grt.odb \
	  $(TOP_KEYS)/cts.key $(TOP_BACKEND_SETTINGS) flow/cabinet_rcu/global_route.tcl \
	  flow/cabinet_rcu/geometry.tcl flow/cabinet_rcu/hold_mopup.tcl flow/cabinet_rcu/grt_hold.tcl -- \
	  $(TOP_BACKEND_ORFS) do-5_1_grt

# TOP_ROUTE_PASSES, when set, is the router's -droute_end_iter: it stops after the pass of that
# number, counted from 0, so 1 gives two passes (run top-18). A dirty route, for a first look at
# the later stages. It replaces backend.mk's router arguments with the same ones and the cap, and
# the route stage's key holds it. Empty: the router's own limit.
TOP_ROUTE_PASSES ?=
TOP_ROUTE_CAP = $(if $(TOP_ROUTE_PASSES),\
  DETAILED_ROUTE_ARGS='-verbose 1 -drc_report_iter_step 1 -droute_end_iter $(TOP_ROUTE_PASSES)')
top-route: top-route-grt
	$(STAGE) $(TOP_KEYS)/route.key $(TOP_RESULTS)/5_route.odb \
	  $(TOP_KEYS)/route_grt.key $(TOP_BACKEND_SETTINGS) TOP_ROUTE_PASSES=$(TOP_ROUTE_PASSES) -- \
	  $(TOP_BACKEND_ORFS) $(TOP_ROUTE_CAP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database, as for the slice (flow/flow.mk), kept as 5_routed.odb whenever the
# route is new. Setup first (flow/common/eco_setup.tcl): cells on paths with less than 5 ps of
# setup go to a faster Vt where their outputs keep 10 ps of hold. Then flow/common/eco.tcl:
# slews within 5% of the 320 ps limit and port registers clocked over 40 ps after the mean take
# a faster driver, and on each path with less than 5 ps of hold the cell nearest its endpoint that
# can goes to a slower Vt where 20 ps of setup stays. No wire changes.
TOP_ECO = ECO_SLEW_LIMIT_PS=320 ECO_SLEW_MARGIN=5 ECO_SKEW_PS=40 ECO_HOLD_PS=5 ECO_HOLD_SETUP_PS=20 \
  ECO_SETUP_PS=5 ECO_SETUP_HOLD_PS=10
top-eco: top-route
	cmp -s $(TOP_KEYS)/route.key $(TOP_KEYS)/routed.key || \
	  { cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_routed.odb && \
	    cp $(TOP_KEYS)/route.key $(TOP_KEYS)/routed.key; }
	$(STAGE) $(TOP_KEYS)/eco.key $(TOP_RESULTS)/5_route.odb \
	  $(TOP_KEYS)/routed.key $(TOP_BACKEND_SETTINGS) flow/common/eco_extract.tcl \
	  flow/common/route_mend.tcl flow/common/route_mend_nets.tcl ROUTE_MEND_HALO_UM=$(ROUTE_MEND_HALO_UM) \
	  flow/common/eco_setup.tcl flow/common/eco.tcl $(TOP_ECO) -- \
	  $(MAKE) --no-print-directory -f flow/top.mk top-eco-steps

top-eco-steps:
	if grep -q "violation type" $(TOP_BUILD)/reports/5_route_drc.rpt; then \
	  $(TOP_BACKEND_ORFS) ROUTE_MEND_HALO_UM=$(ROUTE_MEND_HALO_UM) run RUN_SCRIPT=flow/common/route_mend.tcl \
	    RUN_LOG_NAME_STEM=7_0_route_mend; \
	else cp $(TOP_RESULTS)/5_routed.odb $(TOP_RESULTS)/5_mended.odb; fi
	$(TOP_BACKEND_ORFS) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=7_1_eco_extract
	$(TOP_BACKEND_ORFS) $(TOP_ECO) run RUN_SCRIPT=flow/common/eco_setup.tcl RUN_LOG_NAME_STEM=7_2_eco_setup
	$(TOP_BACKEND_ORFS) $(TOP_ECO) ECO_INPUT=5_eco_setup.odb run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=7_3_eco

# final database, netlist, parasitics and GDS with the slice's GDS merged
top-final: top-eco
	$(STAGE) $(TOP_KEYS)/final.key $(TOP_RESULTS)/6_final.gds \
	  $(TOP_KEYS)/eco.key $(TOP_BACKEND_SETTINGS) $(SLICE_RESULTS)/6_final.gds -- \
	  $(TOP_BACKEND_ORFS) do-finish do-gds

# Views of the final top for chip integration, one corner a session, from the functional SDC.
TOP_VIEWS = $(TOP_BUILD)/views
top-views: top-final
	for corner in SS TT FF; do \
	  $(STAGE) $(TOP_KEYS)/views_$$corner.key $(TOP_VIEWS)/cabinet_rcu_$$corner.lib \
	    $(TOP_KEYS)/final.key $(TOP_BACKEND_SETTINGS) flow/cabinet_rcu/func.sdc \
	    flow/common/abstract.tcl -- \
	    $(TOP_BACKEND_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    ABSTRACT_CORNER=$$corner VIEWS_DIR=$(TOP_VIEWS) FLOW_SDC_FILE=flow/cabinet_rcu/func.sdc || exit 1; \
	done
