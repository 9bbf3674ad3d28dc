# rrc_top congestion map

# Read a routed or globally routed top and the congestion report of its
# global route, sum the overflow by region and direction and draw the
# congested gcells over the partitions. Over a partition the router has only
# M6 across and M7 along, so there a horizontal entry is M6 and a vertical
# one M7. In the strips and channels an entry sums every free layer of its
# direction.
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Name the regions
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set west_edge [tcl::mathfunc::min {*}[lmap entry $partition_boxes {lindex $entry 1}]]
set east_edge [tcl::mathfunc::max {*}[lmap entry $partition_boxes {lindex $entry 3}]]

proc region_of {x y} {
  foreach entry $::partition_boxes {
    lassign $entry name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return "over $name"
    }
  }
  if {$x < $::west_edge} {
    return "west strip"
  }
  if {$x >= $::east_edge} {
    return "east strip"
  }
  return "channels"
}

# Sum the report
set report_file [open $::env(CONGESTION_REPORT)]
set overflow_by {}
set gcells {}
set direction ""
set entry_overflow ""
foreach line [split [read $report_file] "\n"] {
  if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
    continue
  }
  if {[regexp {overflow:\s*(-?\d+)} $line -> value]} {
    set entry_overflow $value
  } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    if {$entry_overflow eq "" || $direction eq ""} {
      utl::error FLW 945 "A congestion report entry has a box but no overflow or direction: $line"
    }
    set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict incr overflow_by "$region|$direction" $entry_overflow
    lappend gcells [list $x0 $y0 $x1 $y1]
    set entry_overflow ""
  }
}
close $report_file

# Print the sums
puts [format "congestion: %d congested gcell entries" [llength $gcells]]
puts [format "congestion: %-20s %10s %10s" region horizontal vertical]
set regions [lsort -unique [lmap key [dict keys $overflow_by] {lindex [split $key |] 0}]]
foreach region $regions {
  set row {}
  foreach direction {Horizontal Vertical} {
    lappend row [expr {[dict exists $overflow_by "$region|$direction"] ? [dict get $overflow_by "$region|$direction"] : 0}]
  }
  puts [format "congestion: %-20s %10d %10d" $region {*}$row]
}

# Draw the congested gcells over the partitions
set boxes [file rootname $::env(PICTURE)]_boxes.txt
set out [open $boxes w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach gcell $gcells {
  puts $out "congestion [join [lmap value $gcell {expr {round($value * $dbu)}}] { }]"
}
close $out
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/common/picture.py $boxes $::env(PICTURE) >@ stdout 2>@ stderr
puts "congestion: map in $::env(PICTURE)"
