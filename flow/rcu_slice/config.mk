export DESIGN_NAME = rcu_slice
export DESIGN_NICKNAME = rcu_slice
include $(PROJECT_ROOT)/flow/common/common.mk

export SLICE_FLOW = $(PROJECT_FLOW)/rcu_slice

# sources
include $(PROJECT_ROOT)/flow/rcu_slice/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/, $(SLICE_SOURCES))
export SDC_FILE = $(SLICE_FLOW)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# lane memory
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# floorplan
export DIE_AREA = 0 0 60.48 80.46
export CORE_AREA = 0.54 0.54 59.94 79.92
export FOOTPRINT_TCL = $(SLICE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
# Spare clusters are sized against the cell area at global placement, which the clock tree,
# repair and hold buffers then grow by about a fifth (1,479 to 1,794 um2 in slice run 09, which
# left the clusters at 1.94%). A third set in each cluster kept the incremental global route in
# its congestion loop (slice run 10), so the slice's sets take the simple gates at twice the
# drive. That is the same cells and pins with a fifth more area.
export SPARE_SET = NAND2x2 NAND2x2 NOR2x2 NOR2x2 INVx2 INVx2 AO22x2 AOI21x1 OAI21x1 XOR2x1 SDFHx1

# scan
# Four chains on clk, stitched by location once the cells are placed globally.
export PRE_RESIZE_TCL = $(PROJECT_FLOW)/common/scan_stitch.tcl
export SCAN_CHAINS = clk {0 1 2 3}
export SCAN_CHAIN_LIMIT = 1000

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree and later stages, which flow.mk keys apart from placement
ifeq ($(SLICE_LAYOUT),1)
include $(PROJECT_ROOT)/flow/rcu_slice/layout.mk
endif
