# Scan insertion by odb

namespace eval ::rrc::scan {}

# Map a plain flop master to its scan twin, or return ""
proc ::rrc::scan::twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc ::rrc::scan::is_scan_flop {inst} {
  return [string match "SDFHx*_ASAP7_75t_*" [[$inst getMaster] getName]]
}

proc ::rrc::scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "Scan port $name is missing from the netlist."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Buffer a scan input at its pin and return the buffered net. Without a
# port buffer the chain's first flop hangs on the port net, where hold repair
# cannot add delay (RSZ-0064 at scan_in[2] in run record rrc_bank_eco).
proc ::rrc::scan::input_buffer {block name} {
  set net [port_net $block $name]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  regsub -all {[^A-Za-z0-9_]} $name _ label
  set buffer [odb::dbInst_create $block $master "${label}_buffer"]
  set buffered [odb::dbNet_create $block "${label}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

# Replace every DFFHQN with the SDFH of the same drive and Vt
proc ::rrc::scan::swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $scan_enable]
  set swapped 0
  set plain {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set twin [twin [$master getName]]
    if {$twin eq ""} {
      if {![string match "ICG*" [$master getName]] && ![is_scan_flop $inst]} {
        lappend plain "[$inst getName] ([$master getName])"
      }
      continue
    }
    set new_master [$db findMaster $twin]
    if {$new_master eq "NULL"} {
      utl::error FLW 902 "Scan master $twin is not loaded."
    }

    # Keep name, place and connections of the old flop
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }

  # Refuse sequential cells without a scan twin
  if {[llength $plain]} {
    utl::error FLW 903 "Flops without a scan twin: [join [lrange $plain 0 9] {, }]"
  }
  utl::info FLW 904 "Swapped $swapped flops to scan flops."
  return $swapped
}

# Follow a net through buffers and inverters to the flops it reaches
proc ::rrc::scan::flops_behind {net {depth 3}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[flops_behind [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# First stages of synchronizers are flops that take an asynchronous port
proc ::rrc::scan::first_stages {block async_ports} {
  set pairs {}
  foreach port $async_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach first [lsort -unique [flops_behind [$bterm getNet]]] {
      set qn [[$first findITerm QN] getNet]
      set second [lindex [lsort -unique [flops_behind $qn]] 0]
      dict set pairs [$first getName] [expr {$second eq "" ? "" : [$second getName]}]
    }
  }
  return $pairs
}

proc ::rrc::scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops by always stepping to the nearest one left, from a start point
proc ::rrc::scan::nearest_order {flops start_x start_y} {
  set left {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend left [list $x $y $inst]
  }
  set order {}
  set x0 $start_x
  set y0 $start_y
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x0) + abs([lindex $entry 1] - $y0)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x0 y0 inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Stitch the scan flops into equal chains by location
proc ::rrc::scan::stitch {chains scan_in scan_out async_ports} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    utl::error FLW 905 "Only $count scan flops for $chains chains."
  }

  # Walk from the first scan input pin through the nearest flops
  set pin_box [[lindex [[$block findBTerm [format $scan_in 0]] getBPins] 0] getBBox]
  set order [nearest_order $flops [$pin_box xMin] [$pin_box yMin]]

  # Keep each synchronizer's second stage right behind its first
  set pairs [first_stages $block $async_ports]
  dict for {first second} $pairs {
    if {$second eq ""} {
      utl::error FLW 906 "Synchronizer stage $first has no second stage in reach."
    }
    set second_inst [$block findInst $second]
    set order [lsearch -all -inline -not -exact $order $second_inst]
    set index [lsearch -exact $order [$block findInst $first]]
    set order [linsert $order [expr {$index + 1}] $second_inst]
  }

  # Cut into chains, never behind a first stage
  set per_chain [expr {int(ceil(double($count) / $chains))}]
  set start 0
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set end [expr {$k == $chains - 1 ? $count - 1 : min($count - 1, $start + $per_chain - 1)}]
    while {$end < $count - 1 && [dict exists $pairs [[lindex $order $end] getName]]} {
      incr end
    }
    set chain [lrange $order $start $end]
    set previous [input_buffer $block [format $scan_in $k]]
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm [format $scan_out $k]]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} {
      remove_dead_ties $old
    }

    # Drive the scan output through a port buffer of its own, placed at the
    # chain's last flop, because the last flop's output also feeds logic
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$k"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $buffered
    $out connect $buffered
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $chain]
    set start [expr {$end + 1}]
  }
  utl::info FLW 907 "Stitched $count scan flops into chains of [join $lengths {, }]."
  return $lengths
}

# Drop a tie cell whose net lost its last load
proc ::rrc::scan::remove_dead_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $ties {
      if {[string match "TIE*" [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}
