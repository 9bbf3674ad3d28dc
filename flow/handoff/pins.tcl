# Pin order table of one level

set odb $::env(ODB)
set out $::env(OUT)
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]

proc fail {detail} {
  puts "FAIL pins: $detail"
  exit 1
}

if {![file exists $odb]} {
  fail "no database at $odb"
}
read_db $odb
set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts "pins: $level from $odb"

# Print half database units as um, with just enough decimals to be exact
proc decimals {units} {
  set count 0
  while {(10 ** $count) % $units != 0} {
    incr count
  }
  return $count
}
set decimals [decimals $dbu]
proc um {halves} {
  return [format "%.*f" $::decimals [expr {double($halves) / (2 * $::dbu)}]]
}

# Find each signal pin's edge, layer and centre along that edge
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    lappend supplies "$name ([join [dict keys $layers] {, }])"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] shapes, and the table gives one a pin"
  }
  set box [lindex $boxes 0]
  set gaps [dict create \
    north [expr {[$die yMax] - [$box yMax]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if {[dict get $gaps $side] != 0} {
    fail "$name lies [um [expr {2 * [dict get $gaps $side]}]] um inside the $side edge"
  }
  if {$side in {north south}} {
    set position [expr {[$box xMin] + [$box xMax] - 2 * [$die xMin]}]
  } else {
    set position [expr {[$box yMin] + [$box yMax] - 2 * [$die yMin]}]
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    scan $index %d index
  } else {
    set base $name
    set index ""
  }
  lappend pins [list $base $index $side [[$box getTechLayer] getName] $position]
}
if {![llength $pins]} {
  fail "$level has no signal pins"
}
foreach pin $pins {
  if {[lindex $pin 4] % 2} {
    set decimals [decimals [expr {2 * $dbu}]]
    break
  }
}

# Shift one pin by a track when asked, to show that a comparison of the
# tables fails
if {$damage eq "move"} {
  lset pins 0 4 [expr {[lindex $pins 0 4] + 2 * 144}]
  puts "note: [lindex $pins 0 0] moved by 0.144 um on purpose"
} elseif {$damage ne ""} {
  fail "unknown damage $damage, give move"
}

# Join bits of one bus into a range while they follow each other on one
# edge and layer at an even step
set order {north 0 east 1 south 2 west 3}
set rows {}
set run {}
proc close_run {} {
  upvar #0 run run rows rows
  if {![llength $run]} {
    return
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  lassign $first base low_index side layer low_position
  set high_index [lindex $last 1]
  set high_position [lindex $last 4]
  set count [llength $run]
  if {$low_index eq ""} {
    set label $base
  } elseif {$count == 1} {
    set label "$base\[$low_index\]"
  } elseif {$high_position > $low_position} {
    set label "$base\[$low_index:$high_index\]"
  } else {
    set label "$base\[$high_index:$low_index\]"
  }
  set start [expr {min($low_position, $high_position)}]
  set step [expr {$count > 1 ? abs($high_position - $low_position) / ($count - 1) : ""}]
  lappend rows [list [dict get $::order $side] $start $label $side $layer $step $count]
  set run {}
}
foreach pin [lsort -command {apply {{a b} {
  foreach field {0 2 3} {
    set compare [string compare [lindex $a $field] [lindex $b $field]]
    if {$compare} {
      return $compare
    }
  }
  set left [lindex $a 1]
  set right [lindex $b 1]
  return [expr {$left eq "" || $right eq "" ? 0 : $left - $right}]
}}} $pins] {
  lassign $pin base index side layer position
  if {[llength $run]} {
    lassign [lindex $run end] run_base run_index run_side run_layer run_position
    set follows [expr {$index ne "" && $run_index ne "" && $base eq $run_base && $side eq $run_side &&
      $layer eq $run_layer && $index == $run_index + 1 && $position != $run_position}]
    if {$follows && [llength $run] > 1} {
      set step [expr {[lindex $run 1 4] - [lindex $run 0 4]}]
      set follows [expr {$position - $run_position == $step}]
    }
    if {!$follows} {
      close_run
    }
  }
  lappend run $pin
}
close_run
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

# Count the pins of each edge
set counts {}
foreach pin $pins {
  dict incr counts [lindex $pin 2]
}
set edges {}
foreach {side rank} $order {
  if {[dict exists $counts $side]} {
    lappend edges "[dict get $counts $side] on the $side edge"
  }
}
set edge_text [expr {[llength $edges] > 1 ? "[join [lrange $edges 0 end-1] {, }] and [lindex $edges end]" : $edges}]

# Write the table as reStructuredText
set table [list [list Pin Side Layer "Position um" "Step um" Count]]
foreach row $rows {
  lassign $row rank start label side layer step count
  if {$step ne ""} {
    set step [um $step]
  }
  lappend table [list $label $side $layer [um $start] $step $count]
}
set widths {}
foreach column {0 1 2 3 4 5} {
  set width 0
  foreach line $table {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
set title "$level pin order"
set width [um [expr {2 * ([$die xMax] - [$die xMin])}]]
set height [um [expr {2 * ([$die yMax] - [$die yMin])}]]
file mkdir [file dirname $out]
set file [open $out w]
puts $file ".. Generated by flow/handoff/pins.tcl from $odb. Do not edit."
puts $file ""
puts $file $title
puts $file [string repeat = [string length $title]]
puts $file ""
set words [split "The die of $level is $width by $height um. Its [llength $pins] signal pins lie\
  $edge_text. A position is the centre of the pin shape in um from the die's\
  south-west corner, along x on the north and south edges and along y on the\
  east and west edges. A range of bits starts at the position given, and each\
  next bit of the range lies one step further along the edge. The supply pins\
  [join $supplies {, }] are not listed."]
set line ""
foreach word $words {
  if {$line ne "" && [string length "$line $word"] > 76} {
    puts $file $line
    set line $word
  } else {
    set line [string trimleft "$line $word"]
  }
}
puts $file $line
puts $file ""
puts $file $rule
set header 1
foreach line $table {
  set cells {}
  foreach cell $line width $widths {
    lappend cells [format "%-*s" $width $cell]
  }
  puts $file [string trimright [join $cells " "]]
  if {$header} {
    puts $file $rule
    set header 0
  }
}
puts $file $rule
close $file
puts "pins: wrote $out, [llength $rows] rows for [llength $pins] pins"
