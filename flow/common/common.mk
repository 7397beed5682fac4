export PLATFORM = asap7
export PROJECT_FLOW = $(PROJECT_ROOT)/flow

# corners
# Synthesis maps at SS, and stages up to placement time setup at SS alone. FF joins for hold
# repair once the clock tree is built.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_SCRIPT = $(PROJECT_FLOW)/common/synth.tcl
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_SKIP_LIBS = *_SLVT_*
export ADDER_MAP_FILE =
export ABC_AREA = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_REGISTERS = 4
export SYNTH_HDL_FRONTEND = slang

# floorplan
export TAPCELL_TCL = $(PROJECT_FLOW)/common/tapcell.tcl
export TAP_DISTANCE = 25
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/common/scan_swap.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/common/spares.tcl
export SPARE_SHARE = 0.02
export SPARE_REACH = 20
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/common/supplies.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# repair
# Repair aims 10% inside the slew and load limits, because slews on extracted wires came out
# up to 5% over the limit where the estimates had met it (run slice-06).
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# scan
# Flows time func.sdc with scan_en and scan_mode free, so shift paths get hold repair too.
export SCAN_FREE = 1
