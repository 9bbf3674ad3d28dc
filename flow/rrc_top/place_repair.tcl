# rrc_top repair after legalization

source flow/common/connect.tcl

# Repair setup once more on the legal placement. Legalization moves the
# repeaters that repair spaced over the partitions to the nearest rows in
# the channels, up to 100 um away, and the read data wires from the far
# banks lost up to 136 ps that way.
estimate_parasitics -placement
repair_timing -setup -verbose

# Repair slew on the nets behind test_mode. The flow holds test_mode at 0,
# so repair sees no slew on them, and sign-off found 2.3 to 3.0 ns on the
# reset synchronizers' bypass and on test_hold, one AND2 that reaches the
# port units at both edges of the die. Only slew, load and fanout are
# repaired while the case analysis is lifted.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

# Legalize the resized cells and connect their supplies. The buffers that
# repair has just added join no fence group, and the legalizer cannot place
# a cell of no group inside a fence (DPL-0036 on one of them), so they join
# the fence nearest to them first.
source flow/rrc_top/fences.tcl
set placement_options {}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  set placement_options $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_options
source flow/common/connect.tcl
estimate_parasitics -placement
