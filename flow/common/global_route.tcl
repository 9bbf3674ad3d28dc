# Global route settings of the partitions

# Lower the capacity held back on M2 to M5 from the floorplan's 25%. The
# bank's hold buffers crowd the write pins along the south edge, where the
# incremental route after repair stopped on a few cells of overflow 1 or 2
# while the layers were 21% used.
set_global_routing_layer_adjustment M2-M5 0.15
