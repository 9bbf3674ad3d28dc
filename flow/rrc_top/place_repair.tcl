# rrc_top repair after legalization

source flow/common/connect.tcl

# Repair setup once more on the legal placement. Legalization moves the
# repeaters that repair spaced over the partitions to the nearest rows in
# the channels, up to 100 um away, and the read data wires from the far
# banks lost up to 136 ps that way.
estimate_parasitics -placement
repair_timing -setup -verbose

# Legalize the resized cells and connect their supplies
set placement_options {}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  set placement_options $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_options
source flow/common/connect.tcl
estimate_parasitics -placement
