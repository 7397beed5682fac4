# Global placement keeps the cell density down in the strip of the band along the slices' north
# edges, where the slices' pins come up.
#
# Each slice brings 582 signal pins up on M5 across its 60.48 um edge, two tracks apart, so
# about half of M5's 1,260 tracks over a slice leave the slice as pin escape, and those nets turn
# on M4 and M6 within a few microns. Run top-18's detailed route left 3,188 of its last 3,221
# violations in the 24 um above those edges (y 85 to 105), on M2 to M4, where the placer had put
# the densest logic of the band (60 to 100% of the rows) and global route, which reads no pin
# access, found no overflow. Partial placement blockages over the core's width hold the
# density the placer may reach in steps of equal depth above the edges (STRIP_DENSITIES), about
# half where pin escape takes half of M5, then more. Two steps of 12 um at 50 and 70% (run
# top-20) cleared the strip, though the line table's compares heaped just above it and held every
# violation left after the route's tenth pass. A third step at 80% pushed the band above it
# into overflow at global route (run top-21). fences_release.tcl removes the blockages ahead of
# detailed placement, so legalization and the later stages see none.
global top
source $::env(TOP_FLOW_DIR)/geometry.tcl
top_geometry

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $top(core) core_llx core_lly core_urx core_ury
set step [expr {$::env(STRIP_UM) / double([llength $::env(STRIP_DENSITIES)])}]
set bottom $top(band_bottom)
foreach density $::env(STRIP_DENSITIES) {
  set top_edge [expr {$bottom + $step}]
  set blockage [odb::dbBlockage_create $block [expr {round($core_llx * $dbu)}] \
    [expr {round($bottom * $dbu)}] [expr {round($core_urx * $dbu)}] [expr {round($top_edge * $dbu)}]]
  $blockage setMaxDensity $density
  utl::info FLW 980 [format "placement density at most %s%% from y %.2f to %.2f um" \
    $density $bottom $top_edge]
  set bottom $top_edge
}

source $::env(TOP_FLOW_DIR)/anchors.tcl
