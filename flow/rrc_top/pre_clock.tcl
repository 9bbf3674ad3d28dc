# Before the rrc_top clock tree

source flow/rrc_top/unfence.tcl
source flow/rrc_top/partition_clock.tcl
::rrc::partition_clock::detach

# The stock tree builder drew one H-tree of eight levels over the whole die
# for the 993 ungated registers, put the 40 clock gates on a tree of their
# own, and then padded both with 48 delay buffers to balance them against
# each other. The top's registers ended 761 to 904 ps after the port at SS
# (run record rrc_top_second_route). Here the port drives a trunk of strong
# buffers along the channels to a node in each strip and in the directory
# channel. The gates hang on drivers beside them, one for each port unit,
# and the ungated registers on taps, one for each strip and one for each
# trunk buffer in the channels. The tree builder builds only the trees
# below the taps and the gates (run record rrc_top_clock_trunk).
namespace eval ::rrc::trunk {
  variable buffer BUFx24_ASAP7_75t_L
  variable span_um 120.0
  variable nets {}
}

proc ::rrc::trunk::dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc ::rrc::trunk::box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "Partition $name not found for the clock trunk."
  }
  return [$inst getBBox]
}

proc ::rrc::trunk::buffer {name input_net x y} {
  variable buffer
  return [::rrc::partition_clock::add_buffer $name $buffer $input_net $x $y]
}

# Node buffer at a point, with repeaters evenly along the straight run from
# the previous node where that is longer than the span. Runs over the
# directory have no row for a repeater, so they are kept within the span.
proc ::rrc::trunk::node {name input_net from to} {
  variable span_um
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / double([dbu $span_um]))))}]
  set net $input_net
  for {set stage 1} {$stage < $stages} {incr stage} {
    set x [expr {round($x0 + ($x1 - $x0) * $stage / double($stages))}]
    set y [expr {round($y0 + ($y1 - $y0) * $stage / double($stages))}]
    lassign [buffer ${name}_$stage $net $x $y] - net
  }
  return [buffer $name $net $x1 $y1]
}

# Node points of the trunk, from the partitions' outlines: the port, the
# crossing of the column and row channels, the west strip, the directory
# channel and the east strip, each at the height of the row channel
proc ::rrc::trunk::points {} {
  set core [[ord::get_db_block] getCoreArea]
  set north_west [box u_bank0]
  set south_west [box u_bank1]
  set north_east [box u_bank2]
  set directory [box u_directory]
  set row [expr {([$south_west yMax] + [$north_west yMin]) / 2}]
  set column [expr {([$north_west xMax] + [$north_east xMin]) / 2}]
  set west [expr {([$core xMin] + [$north_west xMin]) / 2}]
  set channel [expr {([$north_east xMax] + [$directory xMin]) / 2}]
  set east [expr {([$directory xMax] + [$core xMax]) / 2}]
  set port [[[ord::get_db_block] findBTerm $::rrc::partition_clock::clock] getBBox]
  set port_y [expr {min([$port yMin], [$core yMax] - [dbu 3.0])}]
  return [dict create \
    root [list $column $port_y] centre [list $column $row] west [list $west $row] \
    channel [list $channel $row] east [list $east $row]]
}

# Nearest strip or channel node to a gate, by Manhattan distance
proc ::rrc::trunk::nearest {points x y} {
  set best ""
  set best_distance ""
  foreach node {west centre channel east} {
    lassign [dict get $points $node] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

proc ::rrc::trunk::centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [::rrc::partition_clock::centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

proc ::rrc::trunk::move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Group of a clock gate: the port unit in its name, so that each port's
# gates share one driver
proc ::rrc::trunk::gate_group {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_(?:response|request|write)\[(\d+)\]} $name -> index]} {
    return "port$index"
  }
  return "other"
}

proc ::rrc::trunk::build {} {
  variable nets
  set ::rrc_row_boxes [::rrc::partition_clock::row_boxes]
  set block [ord::get_db_block]
  set root_net [[::rrc::partition_clock::port_net] getNet]
  set points [points]

  # Place the trunk: root beside the port, the centre node below it, the
  # west and channel nodes from the centre, the east node from the channel
  lassign [buffer clktrunk_root $root_net {*}[dict get $points root]] - root
  set trunk [dict create]
  lassign [node clktrunk_centre $root [dict get $points root] [dict get $points centre]] - net
  dict set trunk centre $net
  foreach node {west channel} {
    lassign [node clktrunk_$node [dict get $trunk centre] [dict get $points centre] [dict get $points $node]] - net
    dict set trunk $node $net
  }
  lassign [node clktrunk_east [dict get $trunk channel] [dict get $points channel] [dict get $points east]] - net
  dict set trunk east $net

  # Trunk buffers in the channels, which can take the channels' registers
  set channel_taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clktrunk_(.+)$} $name -> node] || $node in {west east}} continue
    lassign [::rrc::partition_clock::centre [$inst findITerm Y]] x y
    lappend channel_taps [list $node [[$inst findITerm Y] getNet] $x $y]
    dict set trunk $node [[$inst findITerm Y] getNet]
  }

  # Sort the sinks of the port net: gates by node, registers of a strip to
  # its node and the others to the nearest trunk buffer in the channels.
  # With one tap for a strip and the row channel beside it, a leaf there
  # took 101 ps at FF behind a long wire from its parent.
  set west_edge [[box u_bank0] xMin]
  set east_edge [[box u_directory] xMax]
  set registers [dict create]
  set gates [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clktrunk_* [$inst getName]]} continue
    lassign [::rrc::partition_clock::centre $iterm] x y
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend gates [nearest $points $x $y]:[gate_group $inst] $iterm
      continue
    }
    if {$x < $west_edge} {
      set node west
    } elseif {$x > $east_edge} {
      set node east
    } else {
      set best ""
      foreach tap $channel_taps {
        lassign $tap name - tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set node $name
        }
      }
    }
    dict lappend registers $node $iterm
  }

  # Drive each node's gates from a buffer at their centre, and its ungated
  # registers from a tap that the tree builder takes as a root
  set nets {}
  set gate_count 0
  dict for {key iterms} $gates {
    lassign [split $key :] node group
    lassign [buffer clkgates_${node}_$group [dict get $trunk $node] {*}[centroid $iterms]] - net
    move $iterms $net
    incr gate_count [llength $iterms]
  }
  # A tap is marked as a netlist cell, because the tree builder skips a net
  # whose driver is one of its own buffers from timing repair (CTS-0105)
  set register_count 0
  dict for {node iterms} $registers {
    lassign [buffer clktap_$node [dict get $trunk $node] {*}[centroid $iterms]] tap net
    $tap setSourceType NETLIST
    move $iterms $net
    lappend nets [$net getName]
    incr register_count [llength $iterms]
  }

  # Gated nets and the APB clock get trees of their own
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  foreach clock {apb_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [[$bterm getNet] getName]
    }
  }
  puts "clock: trunk of [llength [dict keys $trunk]] buffers, $gate_count gates on [dict size $gates] gate drivers,\
 $register_count ungated sinks on [dict size $registers] taps, [llength $nets] nets for the tree builder"
}

::rrc::trunk::build

# Hand the tree builder the taps and gated nets alone. Without -clk_nets it
# would buffer the trunk again, and without -no_insertion_delay it pads the
# branches with delay buffers to match the gates' own delay. The names go
# as one string of database names, since the tree builder splits them at
# spaces and takes the braces of a Tcl list as part of a name (CTS-0056).
if {[info commands ::rrc_clock_tree_synthesis] eq ""} {
  rename ::clock_tree_synthesis ::rrc_clock_tree_synthesis
  proc ::clock_tree_synthesis {args} {
    lappend args -clk_nets [join $::rrc::trunk::nets " "] -no_insertion_delay
    uplevel 1 [list ::rrc_clock_tree_synthesis {*}$args]
  }
}
