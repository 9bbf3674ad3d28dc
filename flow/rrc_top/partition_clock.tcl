# Partition clock branches

namespace eval ::rrc::partition_clock {
  variable clock clk
  variable repeater BUFx24_ASAP7_75t_L
  variable delay_cell BUFx4_ASAP7_75t_L
  variable reach_um 100.0
  variable tolerance_ps 8.0
  variable rounds 6
  variable detour_um 40.0
}

# Clock pins of the hardened partitions
proc ::rrc::partition_clock::pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $::rrc::partition_clock::clock]
    if {$iterm ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc ::rrc::partition_clock::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take the partition clock pins off the clock net. The tree builder puts
# blocks whose views carry a clock tree path on a macro tree of their own,
# together with every clock gate, and delays the register tree behind it.
proc ::rrc::partition_clock::detach {} {
  set ::rrc_partition_clock_pins {}
  foreach iterm [pins] {
    set name [pin_name $iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 961 "Partition clock pin $name has no net."
    }
    $iterm disconnect
    lappend ::rrc_partition_clock_pins $name
  }
  puts "clock: took [llength $::rrc_partition_clock_pins] partition clock pins off the tree"
}

# Row positions, for snapping new buffers into the free rows
proc ::rrc::partition_clock::row_boxes {} {
  set boxes {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  return $boxes
}

proc ::rrc::partition_clock::snap {x y width} {
  set best ""
  set best_distance ""
  foreach box $::rrc_row_boxes {
    lassign $box x0 y0 x1 y1 orient
    set cx [expr {min(max($x, $x0), $x1 - $width)}]
    set distance [expr {abs($cx - $x) + abs($y0 - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $cx $y0 $orient]
      set best_distance $distance
    }
  }
  return $best
}

# Place a buffer between two nets at the row position nearest a point
proc ::rrc::partition_clock::add_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 965 "Clock buffer master $master_name is not loaded."
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [snap $x $y [$master getWidth]] px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return [list $inst $output_net]
}

# Remove a chain built by chain, and give its loads back to its input net
proc ::rrc::partition_clock::remove_chain {prefix input_net} {
  set block [ord::get_db_block]
  set loads {}
  set index 0
  while {[set inst [$block findInst "${prefix}_$index"]] ne "NULL"} {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![string match "${prefix}_*" $name]} {
        lappend loads "$name/[[$iterm getMTerm] getName]"
      }
    }
    incr index
  }
  for {set stage 0} {$stage < $index} {incr stage} {
    set inst [$block findInst "${prefix}_$stage"]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach name $loads {
    [$block findITerm $name] connect $input_net
  }
}

# Drive loads through a chain of buffers at the given points. Each point is
# {master x y}, and the last buffer takes the loads.
proc ::rrc::partition_clock::chain {prefix input_net loads points} {
  set net $input_net
  set index 0
  foreach point $points {
    lassign $point master x y
    lassign [add_buffer "${prefix}_$index" $master $net $x $y] inst net
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Points of a branch: repeaters along an L path from the port to the pin,
# first down and then across, and delay cells beside the pin
proc ::rrc::partition_clock::branch_points {from to delays} {
  variable repeater
  variable delay_cell
  variable reach_um
  lassign $from x0 y0
  lassign $to x1 y1
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil(double($length) / ($reach_um * $dbu))))}]
  set points {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {double($length) * $stage / $stages}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    lappend points [list $repeater [expr {round($x)}] [expr {round($y)}]]
  }
  for {set delay 0} {$delay < $delays} {incr delay} {
    lappend points [list $delay_cell $x1 $y1]
  }
  return $points
}

proc ::rrc::partition_clock::centre {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc ::rrc::partition_clock::port_net {} {
  set bterm [[ord::get_db_block] findBTerm $::rrc::partition_clock::clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 966 "Clock port $::rrc::partition_clock::clock has no net."
  }
  return $bterm
}

# Clock arrival in ps at a pin, midway between early and late
proc ::rrc::partition_clock::arrival {name corner} {
  set pin [get_pins $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set clock $::rrc::partition_clock::clock
  if {![dict exists $found $clock $corner]} {
    utl::error FLW 967 "No $clock arrival at $name at the $corner corner."
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

proc ::rrc::partition_clock::update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Insertion of a partition at a corner, from its views
proc ::rrc::partition_clock::insertion {iterm corner_view} {
  set master [[[$iterm getInst] getMaster] getName]
  set variable "[string toupper $master]_VIEWS"
  set views [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$master/abstract"}]
  set file [open $views/${master}_$corner_view.insertion]
  set value [string trim [read $file]]
  close $file
  return $value
}

# Points that a branch can start from: the port, and every trunk buffer,
# with the wire length of the trunk from the port to it
proc ::rrc::partition_clock::sources {root port} {
  set found [list [list $root $port 0 "the port"]]
  set lengths [dict create]
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clktrunk_* [$inst getName]]} {
      lappend pending $inst
    }
  }
  # Trunk buffers in the order of their depth, each from its driver
  set guard 0
  while {[llength $pending] > 0 && $guard < 100} {
    incr guard
    set rest {}
    foreach inst $pending {
      set input [[$inst findITerm A] getNet]
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      lassign [centre [$inst findITerm A]] x y
      if {$driver eq ""} {
        set from $port
        set base 0
      } elseif {[dict exists $lengths [$driver getName]]} {
        lassign [dict get $lengths [$driver getName]] base from
      } else {
        lappend rest $inst
        continue
      }
      set length [expr {$base + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      dict set lengths [$inst getName] [list $length [list $x $y]]
      lappend found [list [[$inst findITerm Y] getNet] [list $x $y] $length [$inst getName]]
    }
    set pending $rest
  }
  return $found
}

# Source of a branch: of the points whose trunk and branch together are at
# most the detour longer than the shortest, the one with the most trunk, so
# that the partition shares as much of its clock path as it can with the
# top's registers
proc ::rrc::partition_clock::source {sources to} {
  variable detour_um
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $to x1 y1
  set shortest ""
  foreach item $sources {
    lassign $item net point length
    set total [expr {$length + abs($x1 - [lindex $point 0]) + abs($y1 - [lindex $point 1])}]
    if {$shortest eq "" || $total < $shortest} {
      set shortest $total
    }
  }
  set best ""
  foreach item $sources {
    lassign $item net point length
    set total [expr {$length + abs($x1 - [lindex $point 0]) + abs($y1 - [lindex $point 1])}]
    if {$total <= $shortest + $detour_um * $dbu && ($best eq "" || $length > [lindex $best 2])} {
      set best $item
    }
  }
  return $best
}

# Drive each partition clock pin through a branch of its own from the clock
# port or the top's trunk, so that its registers (pin arrival plus the
# view's insertion) meet the mean arrival of the top's registers at the slow
# corner. Where a branch from the port cannot be that early, the top's tree
# is delayed at its root by a chain of delay cells beside the port.
proc ::rrc::partition_clock::balance {corner corner_view} {
  variable delay_cell
  variable tolerance_ps
  variable rounds
  set ::rrc_row_boxes [row_boxes]
  set bterm [port_net]
  set root [$bterm getNet]
  set box [$bterm getBBox]
  set port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # Take the tree's root loads before the branches join the port net
  set tree_loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_loads $iterm
    }
  }

  # Connect each partition through repeaters alone, from the trunk where
  # that is about as short as from the port
  set block [ord::get_db_block]
  set sources [sources $root $port]
  set branches {}
  set index 0
  foreach name $::rrc_partition_clock_pins {
    set iterm [$block findITerm $name]
    set prefix "clkpart_${index}"
    lassign [source $sources [centre $iterm]] net from - start
    dict set branches $name [dict create iterm $iterm prefix $prefix delays 0 \
      insertion [insertion $iterm $corner_view] to [centre $iterm] net $net from $from start $start]
    chain $prefix $net [list $iterm] [branch_points $from [centre $iterm] 0]
    incr index
  }
  update

  # Take a branch that is later than its target back to the port, since
  # only a branch from the port is early against a delay at the tree's root
  set mean [mean_clock_arrival $::rrc::partition_clock::clock $corner]
  set moved 0
  dict for {name branch} $branches {
    set early [arrival $name $corner]
    if {[dict get $branch net] ne $root && $early + [dict get $branch insertion] > $mean} {
      remove_chain [dict get $branch prefix] [dict get $branch net]
      chain [dict get $branch prefix] $root [list [dict get $branch iterm]] [branch_points $port [dict get $branch to] 0]
      dict set branches $name net $root
      dict set branches $name from $port
      dict set branches $name start "the port"
      incr moved
    }
  }
  if {$moved > 0} {
    update
    set mean [mean_clock_arrival $::rrc::partition_clock::clock $corner]
  }

  # Delay the tree's root where a branch is later than its target
  set late 0.0
  dict for {name branch} $branches {
    set early [arrival $name $corner]
    if {[dict get $branch net] eq $root} {
      set late [expr {max($late, $early + [dict get $branch insertion] - $mean)}]
    }
    puts [format "clock: %s from %s, fastest %.1f ps, target %.1f ps" $name [dict get $branch start] $early \
      [expr {$mean - [dict get $branch insertion]}]]
  }
  set root_delays 0
  if {$late > 0} {
    set step [unit_delay $root $port $corner]
    set root_delays [expr {int(ceil(($late + $tolerance_ps) / $step))}]
    set points [lrepeat $root_delays [list $delay_cell {*}$port]]
    chain clkroot $root $tree_loads $points
    update
    set mean [mean_clock_arrival $::rrc::partition_clock::clock $corner]
  }
  puts [format "clock: %d delay cells at the tree root, top register mean %.1f ps" $root_delays $mean]

  # Add delay cells beside each pin until it meets its target
  if {$root_delays == 0} {
    set step [unit_delay $root $port $corner]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    dict for {name branch} $branches {
      set target [expr {$mean - [dict get $branch insertion]}]
      set error [expr {[arrival $name $corner] - $target}]
      set delays [dict get $branch delays]
      set wanted [expr {max(0, $delays - int(round($error / $step)))}]
      if {abs($error) <= $tolerance_ps || $wanted == $delays} continue
      remove_chain [dict get $branch prefix] [dict get $branch net]
      chain [dict get $branch prefix] [dict get $branch net] [list [dict get $branch iterm]] \
        [branch_points [dict get $branch from] [dict get $branch to] $wanted]
      dict set branches $name delays $wanted
      incr changed
    }
    if {!$changed} break
    update
    set mean [mean_clock_arrival $::rrc::partition_clock::clock $corner]
  }

  # Legalize the new buffers and connect their supplies
  detailed_placement
  global_connect
  update
  dict for {name branch} $branches {
    puts [format "clock: %s %d delay cells" $name [dict get $branch delays]]
  }
}

# Delay of one delay cell driving another beside it, from a trial chain
proc ::rrc::partition_clock::unit_delay {root port corner} {
  variable delay_cell
  chain clktrial $root {} [lrepeat 3 [list $delay_cell {*}$port]]
  update
  set first [arrival clktrial_0/Y $corner]
  set last [arrival clktrial_2/Y $corner]
  remove_chain clktrial $root
  puts [format "clock: %s adds %.1f ps a stage" $delay_cell [expr {($last - $first) / 2.0}]]
  return [expr {max(2.0, ($last - $first) / 2.0)}]
}

# Arrivals of the top's registers and of the partitions' registers (pin
# arrival plus the view's insertion) at each corner, then skew and the worst
# paths across the partition edges
proc ::rrc::partition_clock::report {corners} {
  set clock $::rrc::partition_clock::clock
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name registers means
  foreach {corner view} $corners {
    set values {}
    dict for {pin times} $registers {
      if {[dict exists $times $corner]} {
        lappend values [sta::time_sta_ui [dict get $times $corner]]
      }
    }
    set mean [sta::time_sta_ui [dict get $means $corner]]
    puts [format "clock: %s top registers %d, arrival %.1f to %.1f ps, mean %.1f ps" $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    foreach iterm [pins] {
      set name [pin_name $iterm]
      if {[$iterm getNet] eq "NULL"} {
        puts "clock: $corner $name not connected"
        continue
      }
      set pin_arrival [arrival $name $corner]
      set insertion [insertion $iterm $view]
      puts [format "clock: %s %-16s pin %7.1f ps + insertion %6.1f ps = %7.1f ps, %+6.1f ps from the top mean" \
        $corner $name $pin_arrival $insertion [expr {$pin_arrival + $insertion}] [expr {$pin_arrival + $insertion - $mean}]]
    }
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  set partitions [get_cells [lmap iterm [pins] {[$iterm getInst] getName}]]
  foreach {corner view} $corners {
    foreach {kind check} {max setup min hold} {
      foreach {direction option} {into -to "out of" -from} {
        set paths [find_timing_paths -path_delay $kind -scenes $corner $option $partitions -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
          puts "clock: $corner $check $direction partitions: no path"
          continue
        }
        set path [lindex $paths 0]
        puts [format "clock: %s %s %s partitions %.1f ps, %s to %s" $corner $check $direction \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  puts [format "clock: setup violations %d, hold violations %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
