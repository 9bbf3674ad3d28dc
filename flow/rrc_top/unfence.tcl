# Strip fences off

# The fences hold the port units at their pins while they are placed. The
# tree builder's buffers belong to no group, and detailed placement finds no
# row for a cell of no group inside a fence (DPL-0036 on 1,054 clock buffers
# and loads in the east strip), so the fences go before the tree is built.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "clock: released $released cells from the strip fences"
