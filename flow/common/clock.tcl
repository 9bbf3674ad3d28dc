# Constraints and repair against the built clock tree

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree rather than from an ideal clock at zero. This
# file is sourced inside a proc, so the flag is global.
set ::clock_tree_built 1
read_sdc flow/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]

# Short leaves for far flops. The tree builder gives a net with few and
# scattered sinks, such as the ungated register net with its spare flops, no
# leaf buffers, so its last H-tree buffers drive flops up to 60 um away (run
# record rrc_bank_eco: a spare flop 112 ps of wire and 337 ps of slew from its
# buffer). Every flop that an H-tree buffer drives from farther than the reach
# is grouped with the far flops of the same net within the cluster diameter
# of the tree step, and each group gets a leaf buffer at its centre.
namespace eval ::rrc::clock {}

proc ::rrc::clock::centre {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc ::rrc::clock::far_leaves {reach_um diameter_um master_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set diameter [expr {$diameter_um * $dbu}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "Leaf buffer master $master_name is not loaded."
  }
  set leaves 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # Only H-tree buffers drive flops directly; leaf clusters are kept
    set driver_name [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
    if {![string match clkbuf_* $driver_name] || [string match clkbuf_leaf_* $driver_name]} continue
    lassign [centre $driver] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master_sink [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master_sink]} continue
      lassign [centre $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    # Greedy groups: the first far flop left seeds a group, which takes every
    # other far flop within the diameter of the seed
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach item $far {
        lassign $item iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= $diameter} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set cx 0
      set cy 0
      foreach item $group {
        lassign $item iterm x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      set n [llength $group]
      set cx [expr {round(double($cx) / $n)}]
      set cy [expr {round(double($cy) / $n)}]
      set name "clkleaf_${leaves}_[$net getName]"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block "${name}_net"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $leaf
        incr moved
      }
      incr leaves
    }
  }
  puts "clock: $leaves leaf buffers for $moved flops farther than $reach_um um from their clock buffer"
}

::rrc::clock::far_leaves 20 15 BUFx4_ASAP7_75t_L

# Estimate clock wires on M5, which the tree uses, rather than at the
# platform's default resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup, then hold. The write buses meet the queue entries straight
# from the ports with no hold budget, so hold takes more buffers than the
# resizer's default share of the design.
puts "clock: setup repair"
set setup_options {}
if {[info exists ::env(CTS_SETUP_REPAIR_ARGS)]} {
  set setup_options $::env(CTS_SETUP_REPAIR_ARGS)
}
repair_timing -setup -setup_margin 0 {*}$setup_options -verbose
# Free the HB delay cells for hold repair alone. The platform bars them with
# its other small cells, and left free they were taken as port buffers.
puts "clock: hold repair"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
