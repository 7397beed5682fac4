global top
source $::env(TOP_FLOW_DIR)/geometry.tcl
top_geometry
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slices in a row along the south
foreach inst [instances_by_index rcu_slice] x $top(slice_x) {
  place_macro -macro_name [$inst getName] -location [list $x $top(slice_y)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# spill memories against the north edge, one over each slice
foreach inst [instances_by_index fakeregfile_128x64] x $top(memory_x) orient $top(memory_orient) {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($top(memory_y) * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 944 [format "%s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orient [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Rows under the spill memories end where the band's M5 straps do. The band's grid takes M5
# away over the memory and its halo, and each strap then ends at its last M6 crossing below
# it, so a rail above that crossing would be fed only from beside the memory. Those rows are
# cut before the tap cells go in, which also leaves the memory's pins room to escape.
set halo_x $::env(MACRO_ROWS_HALO_X)
set feed_top $top(memory_y)
foreach net {VDD VSS} {
  lassign [slice_straps $net] centers pitch width
  set first [lindex $centers 0]
  set limit [expr {$top(memory_y) - $::env(MACRO_ROWS_HALO_Y) - $width / 2.0}]
  set feed_top [expr {min($feed_top, $first + floor(($limit - $first) / $pitch) * $pitch)}]
}
set zones {}
foreach x $top(memory_x) {
  lappend zones [list [expr {round(($x - $halo_x) * $dbu)}] [expr {round(($x + $top(memory_w) + $halo_x) * $dbu)}]]
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($feed_top * $dbu)} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set pieces {}
  set start [$box xMin]
  foreach zone $zones {
    lassign $zone zone_west zone_east
    lappend pieces [list $start $zone_west]
    set start [expr {[$box xMin] + int(ceil(double($zone_east - [$box xMin]) / $site_width)) * $site_width}]
  }
  lappend pieces [list $start [$box xMax]]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece west east
    set sites [expr {($east - $west) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $west $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
  incr cut
}
utl::info FLW 946 [format "%d rows cut under the spill memories, above y = %.3f um" $cut $feed_top]

# No rows below the band. A cell placed deep in a channel or a bay lies beyond every spare
# cluster, and the 5.2 um channels have no room for one of their own (run top-15).
set band_bottom [expr {round($top(band_bottom) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $band_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 947 [format "%d rows removed below the band, under y = %.3f um" $removed $top(band_bottom)]

# The global placer ignores rows, so the channels and bays below the band are blocked too.
lassign $top(core) core_llx core_lly core_urx core_ury
set west $core_llx
foreach x [concat $top(slice_x) [list $core_urx]] {
  if {$x > $west} {
    odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($core_lly * $dbu)}] \
      [expr {round($x * $dbu)}] $band_bottom
  }
  set west [expr {$x + $top(slice_w)}]
}

source $::env(TOP_FLOW_DIR)/fences.tcl
