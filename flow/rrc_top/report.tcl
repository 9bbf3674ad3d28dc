# Report of the placed top

set level_dir $::env(LEVEL_DIR)
set stage $::env(STAGE)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
puts "report: rrc_top at $stage"

# Read the design
read_db $level_dir/results/$stage.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the slow views of the Vt flavours in use and of the partitions
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set vt_names {L LVT R RVT SL SLVT}
source $platform/liberty_suppressions.tcl
foreach flavour [dict keys $flavours] {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_[dict get $vt_names $flavour]_SS_*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(PARTITION_LIBS) {
  read_liberty $lib
}
read_sdc flow/rrc_top/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# Area and utilization
set core [$block getCoreArea]
set core_area [box_area $core]
set totals {cells 0 cell_area 0.0 taps 0 tap_area 0.0 partitions 0 partition_area 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind partition
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  dict incr totals ${kind}s
  dict set totals ${kind}_area [expr {[dict get $totals ${kind}_area] + $area}]
}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [box_area [$row getBBox]]}]
}
set used [expr {[dict get $totals cell_area] + [dict get $totals tap_area] + [dict get $totals partition_area]}]
set utilization [expr {100.0 * $used / $core_area}]
set row_utilization [expr {100.0 * ([dict get $totals cell_area] + [dict get $totals tap_area]) / $row_area}]
set die [$block getDieArea]
puts "\n== Area"
puts [format "die             %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts [format "core            %10.1f um2 (%.3f x %.3f um)" $core_area [um [$core dx]] [um [$core dy]]]
puts [format "partitions      %10.1f um2 in %d" [dict get $totals partition_area] [dict get $totals partitions]]
puts [format "rows            %10.1f um2 (strips and channels)" $row_area]
puts [format "cells           %10.1f um2 in %d" [dict get $totals cell_area] [dict get $totals cells]]
puts [format "taps            %10.1f um2 in %d" [dict get $totals tap_area] [dict get $totals taps]]
puts [format "utilization     %10.1f %% of the core, %.1f %% of the rows" $utilization $row_utilization]

# Name the strips and channels from the partitions' places
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] [$inst getBBox]
  }
}
proc edge {name side} {
  return [um [[dict get $::partitions $name] $side]]
}
set regions [dict create \
  west_strip    [list [um [$core xMin]] [um [$core yMin]] [edge u_bank0 xMin] [um [$core yMax]]] \
  row_channel   [list [edge u_bank0 xMin] [edge u_bank1 yMax] [edge u_directory xMin] [edge u_bank0 yMin]] \
  column_channel [list [edge u_bank0 xMax] [um [$core yMin]] [edge u_bank2 xMin] [um [$core yMax]]] \
  directory_channel [list [edge u_bank2 xMax] [um [$core yMin]] [edge u_directory xMin] [um [$core yMax]]] \
  east_strip    [list [edge u_directory xMax] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]]

# Count the top's own cells by module and by region
proc module_of {name} {
  set first [lindex [split [string map {\\ ""} $name] /] 0]
  if {$first eq $name} {
    return "(top and flow buffers)"
  }
  regsub {^g_\w+\[\d+\]\.} $first {} first
  return $first
}
set by_module {}
set by_region {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set module [module_of [$inst getName]]
  dict incr by_module $module
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set where elsewhere
  dict for {region box} $regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set where $region
      break
    }
  }
  dict incr by_region "$module $where"
}
puts "\n== Cells by module and region"
set region_names [concat [dict keys $regions] elsewhere]
puts [format "%-26s %7s %s" module cells [join [lmap region $region_names {format %9s [string range $region 0 8]}]]]
foreach module [lsort [dict keys $by_module]] {
  set row [lmap region $region_names {
    format %9d [expr {[dict exists $by_region "$module $region"] ? [dict get $by_region "$module $region"] : 0}]
  }]
  puts [format "%-26s %7d %s" $module [dict get $by_module $module] [join $row]]
}

# Vt mix
set total_cells 0
dict for {flavour count} $flavours {
  incr total_cells $count
}
puts "\n== Vt mix"
dict for {flavour count} $flavours {
  puts [format "%-4s %6d cells %5.1f %%" [dict get $vt_names $flavour] $count [expr {100.0 * $count / $total_cells}]]
}

# Summarize setup and hold, and the worst endpoints by start, end and stages
proc timing_summary {label count} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set failing [sta::endpoint_violation_count max]
  puts "\n== Timing (func, SS, $label)"
  puts [format "wns %.1f ps, tns %.1f ps, %d failing endpoints, worst hold %.1f ps" $wns $tns $failing $hold]
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    puts [format "%-16s %d violations" $check [regexp -all {VIOLATED} $text]]
  }
  puts [format "\n%8s %8s %6s  %-60s %s" slack_ps arrival stages start end]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    set stages 0
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr stages
      }
    }
    puts [format "%8.1f %8.1f %6d  %-60s %s" [get_property $path_end slack] [get_property [lindex $points end] arrival] \
      $stages [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return [list $wns $tns $hold]
}

lassign [timing_summary "placement parasitics" 20] wns tns hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1

# Congestion after a trial global route
puts "\n== Congestion (trial global route, M2 to M7, 15 congestion iterations)"
set_global_routing_layer_adjustment M2-M7 0.25
source flow/rrc_top/global_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 15 -congestion_report_file $level_dir/reports/${stage}_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow -1
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow]} {
    break
  }
}
if {$overflow < 0} {
  utl::error FLW 941 "No overflow total in the global route report."
}

# Sum the overflow of the congestion report by region and layer. A gcell
# over a partition counts for that partition; one in the free rows counts for
# the west strip, the east strip or the channels between the partitions.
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
set report_file [open $level_dir/reports/${stage}_congestion.rpt]
set overflow_by {}
set layers {}
set gcells {}
set entries 0
set entry_overflow ""
foreach line [split [read $report_file] "\n"] {
  if {[regexp {overflow:\s*(-?\d+)} $line -> value]} {
    set entry_overflow $value
  } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    if {$entry_overflow eq ""} {
      utl::error FLW 943 "A congestion report entry has a box but no overflow: $line"
    }
    set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict incr overflow_by "$region|$layer" $entry_overflow
    dict set layers $layer 1
    lappend gcells [list $x0 $y0 $x1 $y1]
    incr entries
    set entry_overflow ""
  }
}
close $report_file
if {$overflow > 0 && $entries == 0} {
  utl::error FLW 944 "The global route reports overflow $overflow but its congestion report holds no entry."
}
puts [format "\noverflow by region and layer (%d congested gcell entries)" $entries]
set regions [lsort -unique [lmap key [dict keys $overflow_by] {lindex [split $key |] 0}]]
set layer_names [lsort [dict keys $layers]]
puts [format "%-20s %s" region [join [lmap layer $layer_names {format %8s $layer}] ""]]
foreach region $regions {
  set row [format "%-20s" $region]
  foreach layer $layer_names {
    append row [format %8d [expr {[dict exists $overflow_by "$region|$layer"] ? [dict get $overflow_by "$region|$layer"] : 0}]]
  }
  puts $row
}

# Draw the congested gcells over the partitions and the placed cells
set boxes $level_dir/reports/${stage}_congestion_boxes.txt
set out [open $boxes w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach gcell $gcells {
  puts $out "congestion [join [lmap value $gcell {expr {round($value * $dbu)}}] { }]"
}
close $out
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/common/picture.py $boxes $level_dir/reports/${stage}_congestion.png >@ stdout 2>@ stderr
puts "congestion map: $level_dir/reports/${stage}_congestion.png"

# Count the nets that cross a cut through the east bank column, on M6 and in all
set cut [expr {([edge u_bank2 xMin] + [edge u_bank2 xMax]) / 2}]
set low [edge u_bank3 yMin]
set high [edge u_bank2 yMax]
set cut_dbu [expr {round($cut * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]
set crossing 0
set crossing_m6 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set on_m6 0
  set on_any 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $cut_dbu && [$box xMax] > $cut_dbu && [um [$box yMax]] > $low && [um [$box yMin]] < $high} {
      set on_any 1
      if {[$guide getLayer] eq $m6} {
        set on_m6 1
      }
    }
  }
  incr crossing $on_any
  incr crossing_m6 $on_m6
}
if {$crossing == 0} {
  utl::error FLW 942 "No route guide crosses the east bank column; the trial route left no guides."
}

# Count the M6 tracks at the cut and those under supply straps
set grid [$block findTrackGrid $m6]
set tracks [lmap y [$grid getGridY] {expr {[um $y] > $low && [um $y] < $high ? $y : [continue]}}]
set blocked {}
set m6_pitch [um [$m6 getPitch]]
set m6_spacing [um [$m6 getSpacing]]
set m6_width [um [$m6 getWidth]]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box xMin] >= $cut_dbu || [$box xMax] <= $cut_dbu} {
        continue
      }
      set reach [expr {$m6_spacing + $m6_width / 2}]
      foreach y $tracks {
        if {[um $y] > [um [$box yMin]] - $reach && [um $y] < [um [$box yMax]] + $reach} {
          dict set blocked $y 1
        }
      }
    }
  }
}
set free_tracks [expr {[llength $tracks] - [dict size $blocked]}]
puts [format "east bank column cut at x %.3f um, y %.3f to %.3f um" $cut $low $high]
puts [format "nets crossing the cut: %d, on M6: %d" $crossing $crossing_m6]
puts [format "M6 tracks at the cut: %d, under straps: %d (%.1f %%), free: %d" [llength $tracks] [dict size $blocked] \
  [expr {100.0 * [dict size $blocked] / [llength $tracks]}] $free_tracks]
puts [format "M6 use at the cut: %.1f %% of the free tracks" [expr {100.0 * $crossing_m6 / $free_tracks}]]

# Time again with the trial route's layers and lengths
estimate_parasitics -global_routing
lassign [timing_summary "global route parasitics" 20] route_wns route_tns route_hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1

puts [format "\nsummary: level=rrc_top stage=%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f route_wns_ps=%.1f route_tns_ps=%.1f overflow=%d cell_area_um2=%.1f utilization=%.1f row_utilization=%.1f m6_cut_nets=%d m6_cut_free_tracks=%d" \
  $stage $wns $tns $hold $route_wns $route_tns $overflow [dict get $totals cell_area] $utilization $row_utilization $crossing_m6 $free_tracks]
