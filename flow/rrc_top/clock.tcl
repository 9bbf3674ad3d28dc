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

# Report the built tree: port-register balance, clock slew at the register
# pins and the cells that the tree and its balancing added
source flow/common/balance.tcl
::rrc::balance::report "tree" slow
::rrc::balance::report "tree" fast
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock: worst register clock slew %.1f ps at %s" $worst_slew $worst_pin]
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {kind pattern} {trunk clktrunk_* gate_drivers clkgates_* taps clktap_* tree clkbuf_* \
                          tree_delay delaybuf_* gate_delay clkgate_delay_* root_delay clkroot_* \
                          leaf clkleaf_* hold hold[0-9]*} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
      break
    }
  }
  if {[string match clkpart_* $name]} {
    dict incr counts [expr {[string match BUFx4_* $master] ? "partition_delay" : "partition_repeater"}]
  }
}
puts "clock: cells $counts"
