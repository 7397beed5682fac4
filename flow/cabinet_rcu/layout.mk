# floorplan
# A 2:1 core of 283.1 x 141.75 um holds both levels' first synthesis (20,845 um2 of cells and
# memories) at 52%. The slices stand centred along its south edge about 5 um apart, which
# leaves the band 61.3 um deep and a bay about 12.7 um wide beside each end slice. The
# margins keep the core on the 0.576 um and row grids.
export DIE_AREA = 0 0 286.578 143.91
export CORE_AREA = 1.728 1.08 284.85 142.83
export CHANNEL_UM = 5.2
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export NORTH_PIN_TRACKS = 3
export WEST_PIN_TRACKS = 5
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# 2.7 um of halo on either side leaves no rows in the channels between slices.
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 1.08

# power grid
# M7 straps cross the slices' M6 supply pins. M8 and M9 carry the supply over the whole die,
# and M9 meets the bumps.
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export M7_STRAP_UM = 0.544
export M7_PITCH_UM = 21.6
export M7_OFFSET_UM = 2.0
export M8_STRAP_UM = 1.6
export M8_PITCH_UM = 10.8
export M8_OFFSET_UM = 1.0
export M9_STRAP_UM = 1.6
export M9_PITCH_UM = 21.6
export M9_OFFSET_UM = 8.0

# The floorplan step only strips synthesis buffers. Its sizing pass, run on a netlist without
# wires, spent over 20 minutes on paths that miss by 250 ps or more, and repair follows
# placement anyway.
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.60

# scan
# Ten chains on clk and one on pclk, stitched by location once the cells are placed globally.
# The slices' sixteen chains pass through the slices' own scan ports.
export PRE_RESIZE_TCL = $(PROJECT_FLOW)/common/scan_stitch.tcl
export SCAN_CHAINS = clk {16 17 18 19 20 21 22 23 24 25} pclk {26}
export SCAN_CHAIN_LIMIT = 1000

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
