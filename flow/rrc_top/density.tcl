# rrc_top cell fill and pin density by window
#
# Reads a placed or routed top (DENSITY_ODB) and sums, in square windows of
# WINDOW_UM (10 um) over the rows, the cell area (taps included) against
# the row area, and the signal pins of the cells against the window's
# area. The worst windows, a histogram of the pin density and where the
# read crossbar's cells lie tell whether one unit crowds a part of a strip.
# The detailed route of the build at commit 914c2d9 stalled where the
# windows held 25 to 32 pins a square um (run record rrc_top_east_strip).

read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set window [expr {[info exists ::env(WINDOW_UM)] ? $::env(WINDOW_UM) : 10.0}]
set unit_pattern [expr {[info exists ::env(DENSITY_UNIT)] ? $::env(DENSITY_UNIT) : {^u_read_crossbar/}}]
set step [expr {round($window * $dbu)}]
puts "density: [file tail $::env(DENSITY_ODB)], windows of $window um"

set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $step))}]
set rows_count [expr {int(ceil(double([$die yMax]) / $step))}]

# Add the overlap of a box with each window to a dict of window sums
proc spread {sums box key weight} {
  upvar $sums acc
  set step $::step
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return
  }
  for {set i [expr {$x0 / $step}]} {$i * $step < $x1} {incr i} {
    for {set j [expr {$y0 / $step}]} {$j * $step < $y1} {incr j} {
      set dx [expr {min($x1, ($i + 1) * $step) - max($x0, $i * $step)}]
      set dy [expr {min($y1, ($j + 1) * $step) - max($y0, $j * $step)}]
      if {$dx > 0 && $dy > 0} {
        dict set acc $i,$j $key [expr {[dict exists $acc $i,$j $key] ? [dict get $acc $i,$j $key] : 0.0}]
        dict set acc $i,$j $key [expr {[dict get $acc $i,$j $key] + $weight * double($dx) * $dy / (double($x1 - $x0) * ($y1 - $y0))}]
      }
    }
  }
}

set sums {}
foreach row [$block getRows] {
  set box [$row getBBox]
  spread sums $box rows [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
if {[dict size $sums] == 0} {
  error "density: the database has no rows"
}
set unit_cells 0
set unit_box {}
set cells 0
set pins_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  spread sums $box area $area
  spread sums $box pins $pins
  incr cells
  incr pins_total $pins
  if {[regexp $unit_pattern [$inst getName]]} {
    spread sums $box unit $area
    incr unit_cells
    lassign [$inst getLocation] x y
    if {$unit_box eq ""} {
      set unit_box [list $x $y $x $y]
    } else {
      lassign $unit_box ux0 uy0 ux1 uy1
      set unit_box [list [expr {min($ux0, $x)}] [expr {min($uy0, $y)}] [expr {max($ux1, $x)}] [expr {max($uy1, $y)}]]
    }
  }
}
if {$cells == 0} {
  error "density: the database has no placed cell"
}

# Windows with at least half their area in rows
set table {}
dict for {key values} $sums {
  lassign [split $key ,] i j
  set window_area [expr {$window * $window}]
  set row_area [expr {[dict exists $values rows] ? [dict get $values rows] : 0.0}]
  if {$row_area < 0.5 * $window_area} {
    continue
  }
  set area [expr {[dict exists $values area] ? [dict get $values area] : 0.0}]
  set pins [expr {[dict exists $values pins] ? [dict get $values pins] : 0.0}]
  set unit [expr {[dict exists $values unit] ? [dict get $values unit] : 0.0}]
  lappend table [list $i $j [expr {100.0 * $area / $row_area}] [expr {$pins / $row_area}] [expr {100.0 * $unit / $row_area}]]
}
puts [format "density: %d cells with %d signal pins, %d windows mostly in rows" $cells $pins_total [llength $table]]

puts "\n== Windows with the most pins a square um of rows"
puts [format "%-18s %7s %9s %9s" "window (um)" "fill %" "pins/um2" "unit %"]
foreach entry [lrange [lsort -real -decreasing -index 3 $table] 0 14] {
  lassign $entry i j fill density unit
  puts [format "x %5.0f y %5.0f    %7.1f %9.1f %9.1f" [expr {$i * $window}] [expr {$j * $window}] $fill $density $unit]
}

puts "\n== Windows with the most of $unit_pattern"
puts [format "%-18s %7s %9s %9s" "window (um)" "fill %" "pins/um2" "unit %"]
foreach entry [lrange [lsort -real -decreasing -index 4 $table] 0 9] {
  lassign $entry i j fill density unit
  puts [format "x %5.0f y %5.0f    %7.1f %9.1f %9.1f" [expr {$i * $window}] [expr {$j * $window}] $fill $density $unit]
}

puts "\n== Windows by pins a square um of rows"
set bounds {10 15 20 25 30 1e9}
set counts [lrepeat [llength $bounds] 0]
foreach entry $table {
  set density [lindex $entry 3]
  for {set k 0} {$k < [llength $bounds]} {incr k} {
    if {$density < [lindex $bounds $k]} {
      lset counts $k [expr {[lindex $counts $k] + 1}]
      break
    }
  }
}
set low 0
for {set k 0} {$k < [llength $bounds]} {incr k} {
  set high [lindex $bounds $k]
  puts [format "%-12s %5d" [expr {$high > 1e8 ? "$low and over" : "$low to $high"}] [lindex $counts $k]]
  set low $high
}

puts "\n== Cells of $unit_pattern"
if {$unit_cells == 0} {
  puts "none"
} else {
  lassign $unit_box ux0 uy0 ux1 uy1
  puts [format "%d cells with origins in x %.1f to %.1f um, y %.1f to %.1f um" $unit_cells \
    [expr {double($ux0) / $dbu}] [expr {double($ux1) / $dbu}] [expr {double($uy0) / $dbu}] [expr {double($uy1) / $dbu}]]
}
