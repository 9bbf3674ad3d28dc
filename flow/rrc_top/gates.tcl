# rrc_top clock gate balance

namespace eval ::rrc::gates {}

# Walk up the clock path of a register to the clock gate or the trunk tap
# that drives it
proc ::rrc::gates::gate_of {inst} {
  for {set hops 0} {$hops < 40} {incr hops} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm A]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clktap_* [$driver getName]]} {
      return $driver
    }
    set inst $driver
  }
  return ""
}

# Mean slow arrival (ps) of one clock's registers behind each gate, and of
# all its registers
proc ::rrc::gates::measure {clock} {
  sta::worst_slack_cmd max
  set sums [dict create]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
    set gate [gate_of $inst]
    if {$gate ne ""} {
      dict lappend sums [$gate getName] $arrival
    }
  }
  set means [dict create]
  dict for {name arrivals} $sums {
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return [list [expr {$count ? $total / $count : 0.0}] $means]
}

proc ::rrc::gates::clock_pin {gate} {
  set pin [$gate findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$gate findITerm A]
  }
  return $pin
}

# Put a chain of delay cells ahead of a gate's clock pin
proc ::rrc::gates::delay {gate count master} {
  set block [ord::get_db_block]
  set pin [clock_pin $gate]
  for {set step 0} {$step < $count} {incr step} {
    set index 0
    while {[$block findInst "clkgate_delay_$index"] ne "NULL" || [$block findNet "clkgate_delay_${index}_net"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "clkgate_delay_$index"]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "clkgate_delay_${index}_net"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $delayed
    $pin disconnect
    $pin connect $delayed
  }
}

# Take up to count delay cells of the tree builder or of this step from
# ahead of a gate's clock pin, where they drive the gate alone
proc ::rrc::gates::advance {gate count} {
  set pin [clock_pin $gate]
  set removed 0
  while {$removed < $count} {
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(delaybuf|clkgate_delay)_} [$driver getName]]} break
    if {[llength [$net getITerms]] != 2} break
    set feed [[$driver findITerm A] getNet]
    $pin disconnect
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $pin connect $feed
    incr removed
  }
  return $removed
}

# Even out the gated branches and the trunk taps. The tree builder builds
# each gated net and each tap on its own, so their registers lie apart by
# the depth of their trees and by the trunk. Every gate or tap whose
# registers' mean is more than the tolerance from the mean of all registers
# of its clock gets as many delay cells ahead of its clock pin as the
# difference needs, or loses as many of the delay cells that stand ahead of
# it alone. Later gate clocks also give the gate enables more time, since
# their check is at the gate's pin.
proc ::rrc::gates::even {clock tolerance_ps rounds master_name step_ps} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 952 "Gate delay master $master_name is not loaded."
  }
  set added 0
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [measure $clock] mean means
    set changed 0
    dict for {name gate_mean} $means {
      set gate [[ord::get_db_block] findInst $name]
      set difference [expr {$mean - $gate_mean}]
      set count [expr {int(abs($difference) / $step_ps + 0.5)}]
      if {abs($difference) <= $tolerance_ps || $count == 0} continue
      if {$difference > 0} {
        delay $gate $count $master
        incr added $count
        incr changed
      } else {
        set taken [advance $gate $count]
        if {$taken > 0} {
          incr removed $taken
          incr changed
        }
      }
    }
    puts [format "clock: %s gate round %d, register mean %.1f ps, %d gates moved" $clock $round \
      $mean $changed]
    if {$changed == 0} break
    estimate_parasitics -placement
  }
  lassign [measure $clock] mean means
  set spread {}
  dict for {name gate_mean} $means {
    lappend spread [expr {$gate_mean - $mean}]
  }
  if {[llength $spread] == 0} {
    puts "clock: $clock has no gated registers"
    return
  }
  puts [format "clock: %s %d gate delay cells added, %d taken, gates %.1f to %.1f ps from the register mean %.1f ps" \
    $clock $added $removed [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $mean]
}
