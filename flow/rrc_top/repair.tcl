# rrc_top timing repair after placement

source [file join [file dirname [info script]] bus_repeaters.tcl]

# Size and buffer the setup paths on placement parasitics. The port hold
# leaves the core reset synchronizer in the channel between the bank
# columns and gates the ready and valid outputs at both edges of the die,
# and repair_design sizes for slew only.
puts "repair: setup paths at placement"
estimate_parasitics -placement
repair_timing -setup -verbose
