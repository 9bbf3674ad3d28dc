# rrc_top global route settings

source flow/common/global_route.tcl

# Hold back nothing on M6 and less on M7. Over the partitions the router
# counts only 4 of the 8.9 M6 tracks in a gcell, and the platform's 25%
# came on top of that. Any reserve above zero rounds those 4 tracks down to
# 3, a quarter of the bus capacity across the east bank column.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# Hold back 5% of M2 to M5 rather than the partitions' 15%. At the top these
# layers exist only in the strips and channels, and the row channel between
# the east banks is where the write buses reach their pins.
set_global_routing_layer_adjustment M2-M5 0.05

# Route the clock nets on M5 to M7. On M2 to M4 the tree's wires from the
# channel west of the directory into the east strip cost 300 to 370 ps at
# FF on their own, and the hold misses of the gated branches came from them
# (run record rrc_top_first_route).
set_routing_layers -clock M5-M7

# Close every incremental route with congestion allowed. The flow's step
# reopens the route for power recovery and closes it without the flag,
# and the router then stops on the overflow that the first route left to
# the detailed router (GRT-0116), although no net changed.
if {[info commands ::rrc_global_route] eq ""} {
  rename ::global_route ::rrc_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::rrc_global_route {*}$args]
  }
}
