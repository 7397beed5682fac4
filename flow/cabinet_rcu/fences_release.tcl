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
