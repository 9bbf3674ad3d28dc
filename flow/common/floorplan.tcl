# Macro and pin placement helpers

namespace eval ::rrc::floorplan {}

proc ::rrc::floorplan::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc ::rrc::floorplan::dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Find the macro of a master whose name holds a fragment, such as g_half[0].u_check
proc ::rrc::floorplan::slot_instance {slot} {
  lassign $slot master fragment orient
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string first $fragment $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Macro query $master $fragment finds [llength $found] instances, not one."
  }
  return [lindex $found 0]
}

proc ::rrc::floorplan::all_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Check that the slots name every macro once
proc ::rrc::floorplan::check_slots {slots} {
  set instances [lmap slot $slots {slot_instance $slot}]
  set expected [llength [all_macros]]
  if {[llength [lsort -unique $instances]] != [llength $slots] || [llength $slots] != $expected} {
    utl::error FLW 912 "The floorplan places [llength $slots] macros, the netlist has $expected."
  }
}

# Place a macro with its lower left corner at x y (um) and fix it. place_macro
# snaps the macro up to the M4 track pitch, which can push it past the core's
# top edge, so it is then moved down by whole pitches.
proc ::rrc::floorplan::place_slot {slot x y} {
  set block [ord::get_db_block]
  set inst [slot_instance $slot]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $slot 2]
  set over [expr {[[$inst getBBox] yMax] - [[$block getCoreArea] yMax]}]
  if {$over > 0} {
    set pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation $left [expr {$bottom - $pitch * int(ceil(double($over) / $pitch))}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 917 [format "Placed %s at %.3f %.3f %s." [$inst getName] [um [$box xMin]] [um [$box yMin]] [lindex $slot 2]]
  return $inst
}

# Outline of a slot's macro in um, after orientation
proc ::rrc::floorplan::slot_size {slot} {
  set master [[slot_instance $slot] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {[lindex $slot 2] in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Add a placement blockage in um; a soft one only keeps global placement out
proc ::rrc::floorplan::blockage {x1 y1 x2 y2 soft} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# List the ports matching a glob, buses in bit order. A pattern that ends in
# [HIGH:LOW] takes only those bits of each bus that it matches.
proc ::rrc::floorplan::ports_matching {pattern} {
  set found {}
  set range [regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> pattern high low]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      if {[string match $pattern $base] && (!$range || ($bit >= $low && $bit <= $high))} {
        lappend found [list $base $bit $name]
      }
    } elseif {!$range && [string match $pattern $name]} {
      lappend found [list $name -1 $name]
    }
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] {lindex $entry 2}]
}

# List the track coordinates of a layer inside a span, in dbu
proc ::rrc::floorplan::tracks {layer_name along low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 914 "No track grid on $layer_name."
  }
  set all [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set usable {}
  foreach track $all {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  return $usable
}

# Spread the ports of one side evenly over a span of the edge, in the given order
proc ::rrc::floorplan::place_side {side layer span patterns} {
  set die [[ord::get_db_block] getDieArea]
  set names {}
  foreach pattern $patterns {
    set matched [ports_matching $pattern]
    if {![llength $matched]} {
      utl::error FLW 915 "Pin pattern $pattern matches no port."
    }
    foreach name $matched {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }

  lassign $span from to
  set along [expr {$side in {north south} ? "x" : "y"}]
  set usable [tracks $layer $along [dbu $from] [dbu $to]]
  set count [llength $names]
  set step [expr {double([llength $usable] - 1) / max(1, $count - 1)}]
  if {$step < 2.0} {
    utl::error FLW 916 "$count pins do not fit on $side between $from and $to um on $layer."
  }

  set index 0
  foreach name $names {
    set track [lindex $usable [expr {round($step * $index)}]]
    switch $side {
      north { set location [list [um $track] [um [$die yMax]]] }
      south { set location [list [um $track] [um [$die yMin]]] }
      east  { set location [list [um [$die xMax]] [um $track]] }
      west  { set location [list [um [$die xMin]] [um $track]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  utl::info FLW 918 "Placed $count pins on the $side edge between $from and $to um."
  return $count
}
