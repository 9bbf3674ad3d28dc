# rrc_top fence members

source $::env(RRC_SETUP)

set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set directory [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rrc_directory" ? [$inst getBBox] : [continue]}}] 0]

proc inside {x y box} {
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# Find where a cell over a partition lands: the fence region nearest to it,
# or "" when a side of the partition that faces free rows is nearer. Sides
# flush with the core edge face no rows.
proc landing {x y box core regions} {
  set room [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set best ""
  set best_distance inf
  foreach {side distance free} [list \
      west [expr {$x - [$box xMin]}] [expr {[$box xMin] - [$core xMin] > $room}] \
      east [expr {[$box xMax] - $x}] [expr {[$core xMax] - [$box xMax] > $room}] \
      south [expr {$y - [$box yMin]}] [expr {[$box yMin] - [$core yMin] > $room}] \
      north [expr {[$box yMax] - $y}] [expr {[$core yMax] - [$box yMax] > $room}]] {
    if {$free && $distance < $best_distance} {
      set best_distance $distance
    }
  }
  foreach region $regions {
    foreach fence [$region getBoundaries] {
      set dx [expr {max(0, max([$fence xMin] - $x, $x - [$fence xMax]))}]
      set dy [expr {max(0, max([$fence yMin] - $y, $y - [$fence yMax]))}]
      if {$dx + $dy <= $best_distance} {
        set best $region
        set best_distance [expr {$dx + $dy}]
      }
    }
  }
  return $best
}

set core [$block getCoreArea]

# Move each port buffer to its pin. Buffers that repair puts on the ports
# after global placement start beside the logic they serve, and an output
# buffer left there drives the whole way to its pin (100 um for rsp3_valid).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inset [expr {2 * $dbu}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match "BUF*" [[$inst getMaster] getName]] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 941 "Moved $moved port buffers to their pins."

# Add movable cells of no group to a fence's group: those that stand inside
# the fence, and those over a partition that are nearer the fence than free
# rows. Port, repair and clock buffers join no group, repair drops buffers over the
# partitions, and detailed placement cannot legalize a cell of no group
# inside a fence.
set regions [$block getRegions]
set added {}
set moved_west 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
    continue
  }
  lassign [$inst getLocation] x y
  set target ""
  foreach region $regions {
    foreach fence [$region getBoundaries] {
      if {[inside $x $y $fence]} {
        set target $region
      }
    }
  }
  # Move a cell over the directory to its west edge. Repair puts wire
  # buffers on the banks' read data there, and landed in the east fence
  # they filled the rows beside the read crossbar's gates to 90%, where the
  # detailed route stalled (run record rrc_top_crossbar).
  if {$target eq "" && [inside $x $y $directory]} {
    set west [expr {[$directory xMin] - [[$inst getMaster] getWidth] - round($::rrc::level::halo * $dbu)}]
    $inst setLocation $west $y
    incr moved_west
    continue
  }
  if {$target eq ""} {
    foreach box $partitions {
      if {[inside $x $y $box]} {
        set target [landing $x $y $box $core $regions]
        break
      }
    }
  }
  if {$target ne ""} {
    [lindex [$target getGroups] 0] addInst $inst
    dict incr added [$target getName]
  }
}
dict for {name count} $added {
  utl::info FLW 940 "Added $count cells to the group of fence $name."
}
utl::info FLW 953 "Moved $moved_west cells over the directory to its west edge."
