# Global route settings of the partitions

# Lower the capacity held back on M2 to M5 from the floorplan's 25%. The
# bank's hold buffers crowd the write pins along the south edge, where the
# incremental route after repair stopped on a few cells of overflow 1 or 2
# while the layers were 21% used.
set_global_routing_layer_adjustment M2-M5 0.15

# Take the tree's non-default rules off the clock nets. With them, the
# incremental routes inside repair after global route stop on a router
# fault (GRT-0183, heap underflow in 3D maze routing, on net5371 of the
# bank after 9,000 nets of repair_design).
set ::cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ::cleared
  }
}
puts "global route: non-default rules taken off $::cleared nets"
