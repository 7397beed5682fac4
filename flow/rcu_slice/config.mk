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

# scan
# Four chains on clk, stitched by location once the cells are placed globally.
# Repair, the tree and hold buffers took the cell area from 1,479 to 1,788 um2 after the spare
# clusters were placed (run slice-10), so the clusters are sized for a fifth more.
export SPARE_GROWTH = 1.25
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
