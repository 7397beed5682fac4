# The fences have placed the units globally. The detailed placer's improvement passes move
# cells across region edges, so the regions go before legalization, and cells move from
# where global placement left them only as far as legalization needs.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 945 "$released fences released ahead of detailed placement"

# Anchored registers (anchors.tcl) go back to the detailed placer.
set anchors 0
if {[info exists ::env(ANCHOR_PATTERN)] && $::env(ANCHOR_PATTERN) ne ""} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]
        && ![[$inst getMaster] isBlock]
        && [regexp $::env(ANCHOR_PATTERN) [string map {\\ ""} [$inst getName]]]} {
      $inst setPlacementStatus PLACED
      incr anchors
    }
  }
}
utl::info FLW 992 "$anchors anchored registers released ahead of detailed placement"

# The strip's partial blockages (strip.tcl) guided global placement only. The full blockages
# over the channels and bays, whose maximum density reads 0, stay.
set removed 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100 && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 981 "$removed partial placement blockages removed ahead of detailed placement"
