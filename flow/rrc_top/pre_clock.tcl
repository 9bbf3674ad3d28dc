# Before the rrc_top clock tree

source flow/rrc_top/unfence.tcl
source flow/rrc_top/partition_clock.tcl
::rrc::partition_clock::detach
