# Clock balance at the port registers

# The tree step balances on placement parasitics, and on the routed bank the
# gated groups moved apart by up to 60 ps against it (run record
# rrc_bank_signoff). These procedures read the clock arrival of every
# register on the annotated wires, as sign-off does, and move the clock
# gates and leaf buffers that carry port registers back towards the mean.
namespace eval ::rrc::balance {
  variable delay_cell BUFx24_ASAP7_75t_L
  variable strong_cell BUFx12f_ASAP7_75t_L
  variable buffer_delay_ps 25.0
  variable added 0
}

# Clock input of a tree cell
proc ::rrc::balance::clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc ::rrc::balance::driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc ::rrc::balance::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc ::rrc::balance::drives_registers_only {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {$load_inst ne $inst && ([is_gate $load_inst] || [is_buffer $load_inst])} {
        return 0
      }
    }
  }
  return 1
}

proc ::rrc::balance::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Clock gate above a leaf driver, or NULL for the ungated tree
proc ::rrc::balance::gate_above {inst} {
  for {set depth 0} {$depth < 40 && $inst ne "NULL"} {incr depth} {
    if {[is_gate $inst]} {
      return $inst
    }
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "NULL"
    }
    set inst [driver_inst [$input getNet]]
  }
  return "NULL"
}

# Register latencies at the slow corner, in ps, by leaf driver and gate,
# with the registers that start or end a port path marked
proc ::rrc::balance::measure {{corner_name slow}} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set ports {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n scan_en test_mode}} {
      lappend inputs $port
    }
  }
  # Skip ports among the ends. At the top, apb_rst_n forces the APB
  # outputs low without a register between.
  foreach pin [concat [get_fanout -flat -endpoints_only -from $inputs] \
                 [get_fanin -flat -startpoints_only -to [all_outputs]]] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    dict set ports [get_full_name [get_cells -of_objects $pin]] 1
  }

  set total 0.0
  set count 0
  set leaves {}
  set gates {}
  set gates_of {}
  dict for {pin corners} $latencies {
    set corner [expr {[dict exists $corners $corner_name] ? $corner_name : [lindex [dict keys $corners] 0]}]
    set time [expr {[dict get $corners $corner] * 1e12}]
    set total [expr {$total + $time}]
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_inst [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set port [dict exists $ports [get_full_name [get_cells -of_objects $pin]]]
    set leaf [$driver getName]
    dict lappend leaves $leaf [list $time $port $iterm]
    if {![dict exists $gates_of $leaf]} {
      set gate [gate_above $driver]
      dict set gates_of $leaf [expr {$gate eq "NULL" ? "" : [$gate getName]}]
    }
    set gate [dict get $gates_of $leaf]
    if {$gate ne ""} {
      dict lappend gates $gate [list $time $port]
    }
  }
  if {$count == 0} {
    error "balance: no register latencies found"
  }
  return [dict create mean [expr {$total / $count}] count $count leaves $leaves gates $gates]
}

# Mean offset of a node's port registers, and their number
proc ::rrc::balance::port_offset {items mean} {
  set sum 0.0
  set count 0
  foreach item $items {
    lassign $item time port
    if {$port} {
      set sum [expr {$sum + $time - $mean}]
      incr count
    }
  }
  if {$count == 0} {
    return [list 0.0 0]
  }
  return [list [expr {$sum / $count}] $count]
}

proc ::rrc::balance::report {label {corner slow}} {
  set state [measure $corner]
  set mean [dict get $state mean]
  set label "$label, $corner"
  puts [format "balance: %s, mean %.1f ps over %d registers" $label $mean [dict get $state count]]
  set worst 0.0
  set over 0
  set port_count 0
  dict for {leaf items} [dict get $state leaves] {
    foreach item $items {
      lassign $item time port
      if {!$port} continue
      incr port_count
      set offset [expr {$time - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) > 47.15} {
        incr over
      }
    }
  }
  puts [format "balance: %s, port registers %d, worst offset %+.1f ps, %d beyond 47.15 ps" $label $port_count $worst $over]
  dict for {gate items} [dict get $state gates] {
    lassign [port_offset $items $mean] offset count
    if {$count > 0} {
      puts [format "balance:   gate %-50s %4d port registers %+6.1f ps" $gate $count $offset]
    }
  }
  return $state
}

# Delay a node by a chain of buffers ahead of its clock input
proc ::rrc::balance::delay {inst stages} {
  variable delay_cell
  variable added
  set name [$inst getName]
  set pin [get_pins "$name/[[[clock_input $inst] getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "balance: clock input of $name not found"
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell [lindex [get_lib_cells */$delay_cell] 0] -load_pins $pin \
      -buffer_name balance_delay_$added -net_name balance_net_$added
    incr added
  }
  puts "balance: $name delayed by $stages buffers"
}

# Take a node one buffer nearer the root, onto the input net of the buffer
# that drives it. A clock gate's own output is never such a net: nine leaf
# buffers moved onto the bank's output gate took its registers from +36 ps
# to +185 ps.
proc ::rrc::balance::advance {inst} {
  set input [clock_input $inst]
  set parent [driver_inst [$input getNet]]
  if {$parent eq "NULL" || ![is_buffer $parent]} {
    return 0
  }
  set upper [[clock_input $parent] getNet]
  set above [driver_inst $upper]
  if {$above ne "NULL" && [is_gate $above]} {
    return 0
  }
  $input disconnect
  $input connect $upper
  puts "balance: [$inst getName] moved above [$parent getName]"
  return 1
}

# Take the late port registers of a tree buffer that also drives other
# buffers one buffer nearer the root, each on its own. An H-tree buffer of
# the bank drove one port register 48.4 ps after the mean.
proc ::rrc::balance::advance_registers {items mean window} {
  set moved 0
  foreach item $items {
    lassign $item time port iterm
    if {!$port || $time - $mean <= $window} continue
    set parent [driver_inst [$iterm getNet]]
    if {$parent eq "NULL" || ![is_buffer $parent]} continue
    set upper [[clock_input $parent] getNet]
    set above [driver_inst $upper]
    if {$above ne "NULL" && [is_gate $above]} continue
    $iterm disconnect
    $iterm connect $upper
    puts "balance: [[$iterm getInst] getName] moved above [$parent getName]"
    incr moved
  }
  return $moved
}

proc ::rrc::balance::upsize {inst} {
  variable strong_cell
  set master [[ord::get_db] findMaster $strong_cell]
  if {[regexp {BUFx(24|16f|12f)} [[$inst getMaster] getName]]} {
    return 0
  }
  $inst swapMaster $master
  puts "balance: [$inst getName] resized to $strong_cell"
  return 1
}

# A late clock gate takes the three-times cell, which drives its first tree
# buffer faster
proc ::rrc::balance::upsize_gate {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^ICGx(1|2)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    return 0
  }
  set master [[ord::get_db] findMaster ICGx3_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  puts "balance: [$inst getName] resized to [$master getName]"
  return 1
}

# Move each port register that sits alone on a tree buffer more than a
# window and a buffer after the mean onto the nearest leaf of the same gate
# whose registers lie at most limit ps after the mean, within reach um.
# Moving such a buffer nearer the root loads the upper net with it: on the
# rebuilt bank a third round of leaf moves took the lone read_addr[7] from
# +49.8 to +50.4 ps and its neighbours later with it.
proc ::rrc::balance::rehome {window {limit 35.0} {reach 20.0}} {
  variable buffer_delay_ps
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set state [measure]
  set mean [dict get $state mean]
  set leaves [dict get $state leaves]
  set moves 0
  dict for {leaf items} $leaves {
    if {[llength $items] != 1} continue
    lassign [lindex $items 0] time port iterm
    if {!$port || $time - $mean <= $window + $buffer_delay_ps} continue
    set gate [gate_above [$block findInst $leaf]]
    set gate_name [expr {$gate eq "NULL" ? "" : [$gate getName]}]
    lassign [[$iterm getInst] getLocation] x y

    # Pick the nearest early enough leaf of the same gate
    set best "NULL"
    set best_distance [expr {$reach * $units}]
    dict for {other other_items} $leaves {
      if {$other eq $leaf} continue
      set other_inst [$block findInst $other]
      if {[is_gate $other_inst] || ![drives_registers_only $other_inst]} continue
      set other_gate [gate_above $other_inst]
      if {[expr {$other_gate eq "NULL" ? "" : [$other_gate getName]}] ne $gate_name} continue
      set sum 0.0
      set distance inf
      foreach item $other_items {
        lassign $item other_time other_port other_iterm
        set sum [expr {$sum + $other_time}]
        lassign [[$other_iterm getInst] getLocation] other_x other_y
        set distance [expr {min($distance, abs($other_x - $x) + abs($other_y - $y))}]
      }
      if {$sum / [llength $other_items] - $mean > $limit} continue
      if {$distance < $best_distance} {
        set best $other_inst
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      puts [format "balance: %s %+.1f ps, no leaf within %.0f um to take it" [[$iterm getInst] getName] \
              [expr {$time - $mean}] $reach]
      continue
    }

    # Take the register onto the leaf's output net
    set net "NULL"
    foreach best_iterm [$best getITerms] {
      if {[$best_iterm isOutputSignal]} {
        set net [$best_iterm getNet]
      }
    }
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts [format "balance: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] $leaf \
            [$best getName] [expr {$best_distance / $units}]]
    incr moves

    # Take out the buffer that now drives nothing
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set old_leaf [$block findInst $leaf]
      foreach leaf_iterm [$old_leaf getITerms] {
        if {[$leaf_iterm getNet] ne "NULL" && ![[$leaf_iterm getNet] isSpecial]} {
          $leaf_iterm disconnect
        }
      }
      odb::dbInst_destroy $old_leaf
      odb::dbNet_destroy $old_net
      puts "balance: $leaf removed"
    }
  }
  return $moves
}

# Move each clock gate, then each leaf, whose port registers lie more than
# window ps from the mean. Early gates and leaves get delay buffers. Late
# leaves are resized, and those still more than a buffer late move one
# buffer nearer the root, as do the late port registers of a buffer that
# also drives the tree. A late gate is resized, and stays on its net while
# its leaves move: the output gate of the bank, moved onto the net of the queue
# gates, took one of them 21 ps later and closed its write-bus window (run
# record rrc_bank_clock_balance). The leaves below a delayed gate wait for
# the next round, which reads the new wires.
proc ::rrc::balance::adjust {window} {
  variable buffer_delay_ps

  # Move lone late port registers alone in a round that asks for it
  if {[info exists ::env(ECO_CLOCK_REHOME)] && $::env(ECO_CLOCK_REHOME)} {
    set moves [rehome $window]
    puts "balance: $moves registers moved"
    return $moves
  }

  set block [ord::get_db_block]
  set state [measure]
  set mean [dict get $state mean]
  set shift {}
  set moves 0

  dict for {name items} [dict get $state gates] {
    lassign [port_offset $items $mean] offset count
    if {$count == 0 || abs($offset) <= $window} continue
    set inst [$block findInst $name]
    if {$offset < 0} {
      set stages [expr {max(1, int(round(-$offset / $buffer_delay_ps)))}]
      delay $inst $stages
      dict set shift $name [expr {$stages * $buffer_delay_ps}]
      incr moves
    } elseif {[upsize_gate $inst]} {
      incr moves
    }
  }

  dict for {name items} [dict get $state leaves] {
    lassign [port_offset $items $mean] offset count
    if {$count == 0} continue
    set inst [$block findInst $name]
    set gate [gate_above $inst]
    if {$gate ne "NULL" && [dict exists $shift [$gate getName]]} continue
    if {abs($offset) <= $window || [is_gate $inst]} continue
    if {![drives_registers_only $inst]} {
      incr moves [advance_registers $items $mean $window]
      continue
    }
    if {$offset < 0} {
      delay $inst [expr {max(1, int(round(-$offset / $buffer_delay_ps)))}]
      incr moves
    } else {
      set resized [upsize $inst]
      if {!$resized || $offset > $window + $buffer_delay_ps} {
        advance $inst
      }
      incr moves
    }
  }
  puts "balance: $moves nodes moved"
  return $moves
}
