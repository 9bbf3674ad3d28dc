# Clock gate balance

namespace eval ::rrc::clock {}

# Even out the gated branches. The tree builder balances levels rather than
# delays, and on the routed bank the registers behind the output gate came
# 50 ps after the mean of all registers, while sign-off holds port registers
# within 5% of the period of it (run record rrc_bank_signoff). Each gate
# whose registers' mean arrival at the slow corner is more than the
# tolerance ahead of the mean gets a buffer ahead of its clock pin, and each
# that is more than the tolerance late loses a delay buffer that the tree
# builder put ahead of it, one step a round.
proc ::rrc::clock::gate_of {inst} {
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
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inst $driver
  }
  return ""
}

proc ::rrc::clock::even_gates {tolerance_ps rounds master_name prefix refresh} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  set bypassed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set sums [dict create]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$arrival eq "" || $arrival eq "INF" || [[$inst getMaster] isBlock]} continue
      set total [expr {$total + $arrival}]
      incr count
      set gate [gate_of $inst]
      if {$gate ne ""} {
        dict lappend sums [$gate getName] $arrival
      }
    }
    if {$count == 0} {
      return
    }
    set mean [expr {$total / $count}]
    set changed 0
    dict for {name arrivals} $sums {
      set gate_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set pin [[$block findInst $name] findITerm CLK]
      set net [$pin getNet]
      if {$gate_mean < $mean - $tolerance_ps} {
        # Take a name of this step's own, so that the ECO round never
        # mistakes its buffer for one of the tree step's that it removed
        set index $added
        while {[$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_${index}_net"] ne "NULL"} {
          incr index
        }
        set label "${prefix}_$index"
        set buffer [odb::dbInst_create $block $master $label]
        $buffer setLocation {*}[[$pin getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block "${label}_net"]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $pin disconnect
        $pin connect $delayed
        incr added
        incr changed
      } elseif {$gate_mean > $mean + $tolerance_ps} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(delaybuf|clkeven|ecoeven)_} [$driver getName]]} continue
        set feed [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $feed
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
        }
        incr bypassed
        incr changed
      }
    }
    puts [format "clock: round %d, mean %.1f ps, %d gates moved" $round $mean $changed]
    if {$changed == 0} {
      break
    }
    eval $refresh
  }
  puts "clock: $added buffers ahead of early gates, $bypassed delay buffers taken from late gates"
}

