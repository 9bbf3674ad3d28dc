# Floorplan and scan check of a placed partition

set level $::env(LEVEL)
set odb $::env(ODB)
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]
set passed 0
set failed 0

proc result {ok check detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $check: $detail"
  } else {
    incr failed
    puts "FAIL $check: $detail"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Read the settings of the level, its flow and its locked limits
source flow/$level/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl
set config {}
foreach line [split [read [set file [open flow/$level/config.mk]]] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set config $key $value
  }
}
close $file
set limits [read [set file [open signoff/$level.limits.toml]]]
close $file
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
puts "check_floorplan: $level in $odb"

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# Break the copy in memory when asked, to show that the check fails
switch $damage {
  "" {}
  macro_flip {
    set inst [::rrc::floorplan::slot_instance [lindex $::rrc::level::macro_row 0]]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    $inst setLocation {*}$location
  }
  pin_side {
    set bterm [$block findBTerm [lindex [::rrc::floorplan::ports_matching [lindex $::rrc::level::pin_sides 3 0]] 0]]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list [um [$die xMax]] [um [$die yMax]]] -force_to_die_boundary
  }
  chain_cut {
    foreach inst [$block getInsts] {
      if {[::rrc::scan::is_scan_flop $inst] && [[$inst findITerm SI] getNet] ne "NULL"} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  halo {
    set macro [::rrc::floorplan::slot_instance [lindex $::rrc::level::macro_row 0]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$macro getBBox]
        $inst setLocation [$box xMax] [$box yMin]
        break
      }
    }
  }
  default {
    error "Unknown damage $damage"
  }
}
if {$damage ne ""} {
  puts "note: damaged on purpose ($damage)"
}

# Utilization of cells, taps and macros over the core
set dbu [$tech getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP BLOCK} || [$master isBlock] || [$master isCore]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target $::rrc::level::utilization
set tolerance $::rrc::level::utilization_tolerance
result [expr {abs($utilization - $target) <= $tolerance}] utilization \
  [format "%.1f %% (target %.1f +/- %.1f)" $utilization $target $tolerance]

# Macros: orientation from the plan, flush with the planned core edges, pin
# edges facing across the channels where the level has them
set macros [::rrc::floorplan::all_macros]
set ok 1
set detail {}
set slots $::rrc::level::macro_row
if {[llength $slots] != [llength $macros]} {
  set ok 0
  lappend detail "[llength $macros] macros for [llength $slots] slots"
}
set previous ""
foreach slot $slots {
  set inst [::rrc::floorplan::slot_instance $slot]
  set box [$inst getBBox]
  if {[$inst getOrient] ne [lindex $slot 2]} {
    set ok 0
    lappend detail "[$inst getName] is [$inst getOrient], planned [lindex $slot 2]"
  }
  foreach edge [lindex $slot 3] {
    set gap [switch $edge {
      north { expr {[$core yMax] - [$box yMax]} }
      south { expr {[$box yMin] - [$core yMin]} }
      east  { expr {[$core xMax] - [$box xMax]} }
      west  { expr {[$box xMin] - [$core xMin]} }
    }]
    if {$gap < 0 || $gap > 0.1 * $dbu} {
      set ok 0
      lappend detail "[$inst getName] is not flush with the $edge edge"
    }
  }
  if {[info exists ::rrc::level::pin_channel] && [lindex $slot 2] eq "R0" && $previous ne ""} {
    set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {abs($gap - $::rrc::level::pin_channel) > 0.5} {
      set ok 0
      lappend detail [format "channel before %s is %.2f um" [$inst getName] $gap]
    }
  }
  set previous $inst
}
result $ok macros [expr {$ok ? "[llength $slots] macros in their planned orientation and place" : [join $detail "; "]}]

# Keep-outs: no cell inside a macro's halo
set halo [expr {round($::rrc::level::halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {![llength $intruders]}] keep-outs \
  "[llength $intruders] cells within $::rrc::level::halo um of a macro [lrange $intruders 0 3]"

# Pins: every port on the side and layer of its interface
set wrong {}
set count 0
set low [expr {round(0.01 * $dbu)}]
foreach {side layer span patterns} $::rrc::level::pin_sides {
  foreach pattern $patterns {
    foreach name [::rrc::floorplan::ports_matching $pattern] {
      incr count
      set pins [[$block findBTerm $name] getBPins]
      if {![llength $pins]} {
        lappend wrong "$name has no pin"
        continue
      }
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      set actual [$box getTechLayer]
      set at [switch $side {
        north { expr {[$box yMax] >= [$die yMax] - $low} }
        south { expr {[$box yMin] <= [$die yMin] + $low} }
        east  { expr {[$box xMax] >= [$die xMax] - $low} }
        west  { expr {[$box xMin] <= [$die xMin] + $low} }
      }]
      if {!$at || [$actual getName] ne $layer} {
        lappend wrong "$name not on the $side edge on $layer"
      }
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$signal_ports != $count} {
  lappend wrong "$signal_ports ports, [expr {$signal_ports - $count}] of them on no side"
}
result [expr {![llength $wrong]}] pins \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 5] "; "] : "$count ports on their interface's side"}]

# Scan: trace each chain from scan_in to scan_out through buffers and inverters
proc next_scan_pins {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current in $seen} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[::rrc::scan::is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[::rrc::scan::is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set pairs [::rrc::scan::first_stages $block $::rrc::level::async_ports]
set problems {}
set lengths {}
set visited {}
for {set k 0} {$k < $::rrc::level::chains} {incr k} {
  set in_name [format $::rrc::level::scan_in $k]
  set out_name [format $::rrc::level::scan_out $k]
  set net [[$block findBTerm $in_name] getNet]
  set length 0
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      lappend problems "chain $k breaks after $length flops"
      break
    }
    set next [next_scan_pins $net]
    set flop_hits [lsearch -all -inline -index 0 $next flop]
    set port_hits [lsearch -all -inline -index 0 $next port]
    if {[llength $flop_hits] > 1} {
      lappend problems "chain $k forks after $length flops"
      break
    }
    if {[llength $flop_hits] == 1} {
      set inst [lindex $flop_hits 0 1]
      if {[dict exists $visited [$inst getName]]} {
        lappend problems "chain $k loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] $k
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    if {[lsearch -exact -index 1 $port_hits $out_name] < 0} {
      lappend problems "chain $k ends after $length flops without reaching $out_name"
    } elseif {$last ne "" && [dict exists $pairs [$last getName]]} {
      lappend problems "chain $k ends on synchronizer stage [$last getName]"
    }
    break
  }
  lappend lengths $length
}
set stitched [dict size $visited]
if {$stitched != [llength $flops]} {
  lappend problems "[expr {[llength $flops] - $stitched}] of [llength $flops] scan flops on no chain"
}
set unswapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![::rrc::scan::is_scan_flop $inst] &&
      ![string match ICG* [$master getName]]} {
    incr unswapped
  }
}
if {$unswapped} {
  lappend problems "$unswapped flops are not scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2 + [llength $pairs]} {
  lappend problems "chains are unbalanced: [join $lengths {, }]"
}
result [expr {![llength $problems]}] scan \
  [expr {[llength $problems] ? [join $problems "; "] : "$::rrc::level::chains chains of [join $lengths {, }] flops"}]

# Routing layers: signals to the locked top layer, supply pins on the supply layer only
set problems {}
if {[dict get $config MAX_ROUTING_LAYER] ne $top_layer} {
  lappend problems "MAX_ROUTING_LAYER is [dict get $config MAX_ROUTING_LAYER], the limit is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {[$layer getName] ne $top_supply_layer} {
          lappend problems "supply pin of [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend problems "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {!$supply_pins} {
  lappend problems "no supply pins"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
        lappend problems "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
result [expr {![llength $problems]}] layers \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "signals to $top_layer, $supply_pins supply pins on $top_supply_layer"}]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
