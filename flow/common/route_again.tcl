# Mend the violations that a bounded detailed route leaves, on its own
# database, before fill cells go in (POST_DETAIL_ROUTE_TCL)
#
# The directory's route on the acquire mend kept one M3 spacing violation
# between the VDD via stack of the power grid (M2 to M5) and the wire into
# the B2 pin of an OA222x2 beside it from its 16th iteration to its 43rd
# (run record rrc_stale_match). The router ripped that region up in every
# iteration, so routing the net again alone would meet the same pin access.
# This step moves each cell whose pin lies at a violation that names a
# supply net a few sites along its row, away from the stack, or mirrors it
# in place where the row is full, and routes the nets of those cells and
# the nets named in the report again. A second and third round follow while
# violations remain. What is left is reported, and sign-off's routing check
# decides.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set rounds [expr {[info exists ::env(ROUTE_AGAIN_ROUNDS)] ? $::env(ROUTE_AGAIN_ROUNDS) : 3}]

# Violations of a report: a list of {type nets layer x0 y0 x1 y1}, in um
proc route_again_read {path} {
  if {![file exists $path]} {
    error "route_again: no detailed route report $path"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set found {}
  set type ""
  set nets {}
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
    } elseif {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        error "route_again: a bbox line without a violation type in $path: $line"
      }
      lappend found [list $type $nets $layer $x0 $y0 $x1 $y1]
      set type ""
    }
  }
  set count [regexp -all -line {^violation type:} [join $lines "\n"]]
  if {$count != [llength $found]} {
    error "route_again: $path names $count violations and [llength $found] were parsed"
  }
  return $found
}

proc route_again_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Does a cell of the given width fit at x in the row of the instance, clear
# of every other placed cell?
proc route_again_free {inst x} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [$inst getLocation] x_now y
  set height [$master getHeight]
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x + $width > [$core xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 0
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}

# Each iteration of the router sweeps the whole block even when few nets
# are open (about 5 minutes on the directory), so the route of a round is
# bounded on its own
set end_iteration [expr {[info exists ::env(ROUTE_AGAIN_END_ITERATION)] ? $::env(ROUTE_AGAIN_END_ITERATION) : 4}]
set args_route [list -output_drc $drc_file -output_maze $::env(RESULTS_DIR)/maze_again.log -verbose 1 \
  -droute_end_iter $end_iteration]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved_names {}

for {set round 1} {$round <= $rounds} {incr round} {
  set violations [route_again_read $drc_file]
  file copy -force $drc_file $::env(REPORTS_DIR)/5_route_drc_again[expr {$round - 1}].rpt
  puts "route_again: round $round, [llength $violations] violations left by the route"
  if {[llength $violations] == 0} {
    break
  }
  set nets {}
  set cells {}
  foreach violation $violations {
    lassign $violation type names layer x0 y0 x1 y1
    set supply 0
    set signals {}
    foreach name $names {
      set net [route_again_net $name]
      if {$net eq "NULL"} {
        error "route_again: the report names net $name, which the database does not hold"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        set supply 1
      } else {
        lappend signals $net
      }
    }
    puts [format "route_again: %s on %s at (%.3f, %.3f) between %s" $type $layer $x0 $y0 [join $names {, }]]
    foreach net $signals {
      if {$net ni $nets} {
        lappend nets $net
      }
      if {!$supply} {
        continue
      }
      # The cells of the net whose pin lies within 1 um of the violation
      set reach [expr {round(1.0 * $dbu)}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
          continue
        }
        set box [$iterm getBBox]
        if {[$box xMax] + $reach >= round($x0 * $dbu) && [$box xMin] - $reach <= round($x1 * $dbu)
            && [$box yMax] + $reach >= round($y0 * $dbu) && [$box yMin] - $reach <= round($y1 * $dbu)
            && ![dict exists $cells $inst]} {
          dict set cells $inst [expr {round(($x0 + $x1) / 2 * $dbu)}]
        }
      }
    }
  }
  if {[llength $nets] == 0} {
    puts "route_again: no signal net named, nothing to route again"
    break
  }
  global_route -start_incremental

  # Move each cell away from the violation along its row, to the nearest
  # free place at least 1 um off, trying the far side first. Where the row
  # has no such place, mirror the cell in x on its own sites, which moves
  # its pins along the row.
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations $inst [list [$inst getLocation] [$inst getOrient]]
  }
  dict for {inst mid} $cells {
    lassign [$inst getLocation] x y
    set centre [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set target ""
    set away [expr {$centre < $mid ? -1 : 1}]
    for {set step [expr {round(1.0 * $dbu / $site_width)}]} {$step <= 40 && $target eq ""} {incr step} {
      foreach direction [list $away [expr {-$away}]] {
        set x_new [expr {$x + $direction * $step * $site_width}]
        if {[route_again_free $inst $x_new]} {
          set target $x_new
          break
        }
      }
    }
    if {$target ne ""} {
      $inst setLocation $target $y
      puts [format "route_again: moved %s (%s) by %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($target - $x) / $dbu}]]
      continue
    }
    set box [$inst getBBox]
    set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setOrient $mirrored
    $inst setLocation [lindex $before 0] [lindex $before 1]
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $before} {
      error "route_again: mirroring [$inst getName] moved its box"
    }
    puts "route_again: mirrored [$inst getName] ([[$inst getMaster] getName]) to $mirrored, no free place in its row"
  }
  check_placement
  foreach inst [$block getInsts] {
    if {[dict exists $locations $inst] && [dict get $locations $inst] eq [list [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    lappend moved_names [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }

  foreach net $nets {
    puts "route_again: route [$net getName] again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$args_route
}

set left [llength [route_again_read $drc_file]]
puts "route_again: [llength [lsort -unique $moved_names]] cells moved, $left violations left"
