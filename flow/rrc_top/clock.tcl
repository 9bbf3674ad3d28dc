# rrc_top clock tree

# Time the built tree. The flow constraints are read by the shared step
# below, once the partitions are connected, because the port budgets count
# from a register chosen at the first reading and cannot be read twice.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Even out the gated branches before the partitions are timed to the mean
source flow/rrc_top/gates.tcl
foreach clock {clk apb_clk} {
  ::rrc::gates::even $clock 10 4 BUFx4_ASAP7_75t_L 24
}

# Connect the partitions at their arrival targets
puts "clock: before the partition branches"
::rrc::partition_clock::report {slow SS fast FF}
::rrc::partition_clock::balance slow SS
puts "clock: after the partition branches"
::rrc::partition_clock::report {slow SS fast FF}

# Leaf buffers, then setup and hold repair
source flow/common/clock.tcl
puts "clock: after repair"
::rrc::partition_clock::report {slow SS fast FF}
