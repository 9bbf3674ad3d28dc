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
