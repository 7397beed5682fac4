# floorplan
# The core of 272.3 x 147.15 um held both levels' first synthesis (20,845 um2 of cells and
# memories) at 52%, at an aspect of 1.85. The writeback fix's multiplexers took the netlist to
# 53.2% of it (run top-17), so the core is eight rows (2.16 um) taller, 272.3 x 149.31 um, where
# that netlist starts at about 52.4%. The slices stand centred along its south edge about 5 um
# apart, which leaves the band 68.85 um deep and a bay about 7.4 um wide beside each end slice. At the 2:1 core of 283.1 x 141.75 um the band was 61.3 um deep, and the nets across
# the second spill memory overflowed its 2,107 east-west tracks on M2 to M7 (run top-15). The
# margins keep the core on the 0.576 um and row grids.
export DIE_AREA = 0 0 275.778 151.47
export CORE_AREA = 1.728 1.08 274.05 150.39
export CHANNEL_UM = 5.2
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export NORTH_PIN_TRACKS = 3
export WEST_PIN_TRACKS = 5
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# Each spill memory stands at one end of its own slice, pins towards the rest of it. An
# unturned memory closes M2 to M4 over 33.6 um of the band's depth, which leaves 2,107
# east-west tracks there, so each stands at the end of its slice away from the band's middle.
# With memories 1 and 2 flanking the channel between them, about 1,950 nets crossed both,
# against 1,070 to 1,230 at the outer ends of slices 1 and 2.
export SPILL_MEMORY_ENDS = west west east east
# The halo cuts the rows beside each memory and keeps the band's straps off it.
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 1.08

# fences
# FENCES lists the fences that guide global placement: spill (each slice's spill unit and
# writeback registers in the north strip above it, PORT_GAP_UM in from the slice's edges) and
# the middle units victim and scheduler, side by side between return ports 0 and 2, each as
# wide as its cells need at FENCE_USE. The global placer keeps all other cells out of every
# region. With the middle fences it diverged, and with the spill fences alone it inflated the
# cells by 128% and scattered the free units along the band (runs top-01 and top-02), so the
# list is empty.
export FENCES =
export NORTH_STRIP_UM = 12
export PORT_GAP_UM = 8
export DISPATCH_STRIP_UM = 4.32
export FENCE_USE = 0.48
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/fences_release.tcl

# power grid
# M7 straps cross the slices' M6 supply pins. M8 and M9 carry the supply over the whole die,
# and M9 meets the bumps. M7 repeats every 10.8 um for each net, since a slice draws about
# 25 mA through the M7 straps that cross it and the layer's straps can be no wider than
# 0.544 um. M9 pairs stand under the bump columns and midway between them.
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# The band's straps stop this far from a slice: clear of its pins, and short of the first row.
export SLICE_GRID_HALO_UM = 0.54
export M5_PITCH_UM = 2.7
export MEMORY_M5_PITCH_UM = 1.35
export M7_STRAP_UM = 0.544
export M7_PITCH_UM = 10.8
export M7_OFFSET_UM = 2.0
export M8_STRAP_UM = 1.6
export M8_PITCH_UM = 10.8
export M8_OFFSET_UM = 1.0
export M9_STRAP_UM = 2.0
export M9_GAP_UM = 1.2

# bumps
# The top's share of the static drop is 2.0% (14 mV at TT). The die draws about 117 mW:
# 24.6 mW of the top's cells (vectorless, 0.1 input activity), 2.0 mW for each spill memory,
# and 21.1 mW for each slice, its own sign-off power on the workload (run slice-09).
# Bumps of 16 um stand on a square grid of 32.4 um, VDD and VSS alternating, so each rail has
# a bump every 45.8 um. Fed at every M9 strap instead, the grid read 2 to 3 mV less, so the
# bumps and M9 take about a fifth of the share.
export BUMP_PITCH_UM = 32.4
export BUMP_SIZE_UM = 16
export SPILL_MEMORY_MW = 2.0
export SLICE_MW = 21.1

# The floorplan step only strips synthesis buffers. Its sizing pass, run on a netlist without
# wires, spent over 20 minutes on paths that miss by 250 ps or more, and repair follows
# placement anyway.
export REMOVE_ABC_BUFFERS = 1

# placement
# The routability mode inflated the cells by up to 128% on this top and spread the units
# along the band, with more nets across the memories and more overflow than without it
# (runs top-03 and top-04).
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# The strip above the slices' pin edges keeps less of that density (strip.tcl), in two steps of
# 12 um. A third step at 80% overflowed global route (run top-21).
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/strip.tcl
# The line table's owner registers, which every port's lookup compares against, are held through
# global placement (anchors.tcl), half the rows' area in use. In one box at the core's centre
# (runs top-32 to top-36) the table's compares, updates and reads met in about 50 x 25 um, whose
# guides read about 100% of M2 to M4 (M7: 47%), and the detailed route stalled near 27,000
# violations there. The table is laid out by line instead: one column for each line, lines 0 to
# 63 from west to east over 173 um, under the spill memories and above the slices' pin strip
# (run top-37). Each column holds the line's owner warp and slot and the two one-hot selects that
# read its owner, the scheduler's candidate and the eviction victim, nine registers over nine
# rows. The RTL gathers the table's reads and each port's lookup over groups of neighbouring lines,
# so the gates of a group stand by its columns (run top-41: global route at 29.7% against 37.3%,
# and setup on its wires at -74.9 against -160.9 ps). The selects anchored without those groups
# scattered the reads' gates further (trial top-40: global route at 47.5%, 74 edges over).
export ANCHOR_PATTERN = ^(owners_|candidate_select\[|u_alloc\.victim_select\[)
export ANCHOR_USE = 0.5
export ANCHOR_LAYOUT = lines
export ANCHOR_ROWS = 9
export ANCHOR_LINE_WIDTHS = owners_warp 6 owners_slot 1 candidate_select 1 u_alloc.victim_select 1
export ANCHOR_CENTRE_UM = 138 110
export STRIP_UM = 24
export STRIP_DENSITIES = 50 70
# Setup repair by sizing, pin swaps and Vt swaps once the resizer has mended slews and loads
# (place_repair.tcl): from -105.0 ps to -4.0 ps in 22 s on a trial of this netlist's placement.
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# scan
# Ten chains on clk and one on pclk, stitched by location once the cells are placed globally.
# The slices' sixteen chains pass through the slices' own scan ports.
export PRE_RESIZE_TCL = $(PROJECT_FLOW)/common/scan_stitch.tcl
export SCAN_CHAINS = clk {16 17 18 19 20 21 22 23 24 25} pclk {26}
export SCAN_CHAIN_LIMIT = 1000

# routing
# The top's signals stay on M2 to M7, as the specification's layer plan gives; M8 and M9 carry
# only the supply. Run top-14 routed signals on M8 too, against that plan, and was not kept.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
