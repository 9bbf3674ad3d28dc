# rrc_top write-bus repeaters

# Every write-bus pin of a bank faces the row channel, so without repeaters
# all write buses reach the east bank column there and overflow the global
# route at its west edge. Each bus that reaches both columns gets a repeater
# in the column channel that drives the east column's pins. The repeaters
# are spread over the channel's height, so that the buses cross the east
# banks on M6 at every height and drop to their pins on M7.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Size the repeaters for the east column's wire. Routed, a repeater's net
# ran about 250 um on M6 and M7 (about 45 fF with both bank pins), and a
# BUFx4f took 248 ps with a 230 ps slew on it at the slow corner, the last
# stage of the worst path into u_bank3. A BUFx12f has about three times
# the drive.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# Find the bank columns and the row channel between the east banks
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rrc_bank" ? [$inst getBBox] : [continue]}}]
set east_x [tcl::mathfunc::max {*}[lmap box $banks {$box xMin}]]
set east_banks [lmap box $banks {expr {[$box xMin] == $east_x ? $box : [continue]}}]
set west_banks [lmap box $banks {expr {[$box xMin] < $east_x ? $box : [continue]}}]
set column_x [expr {round(([tcl::mathfunc::max {*}[lmap box $west_banks {$box xMax}]] + $east_x) / 2)}]
set channel_low [tcl::mathfunc::min {*}[lmap box $east_banks {$box yMax}]]
set channel_high [tcl::mathfunc::max {*}[lmap box $east_banks {$box yMin}]]

# Share the repeaters out over the height in proportion to the horizontal
# tracks there. The router counts about 49 tracks a micron in the row channel
# and 7 over a bank, where only M6 runs across. The row channel gets a
# weight of 5 rather than 7 to leave room for the nets that cross it to the
# directory. The repeaters keep 8 um from the core edges.
set core [$block getCoreArea]
set margin [expr {8 * $dbu}]
set spans [list [list [expr {[$core yMin] + $margin}] $channel_low 1.0] \
                [list $channel_low $channel_high 5.0] \
                [list $channel_high [expr {[$core yMax] - $margin}] 1.0]]
set span_length 0
foreach span $spans {
  lassign $span low high weight
  set span_length [expr {$span_length + ($high - $low) * $weight}]
}

# Collect the buses that reach both columns
set buses {}
foreach net [$block getNets] {
  if {![regexp {^bus_(data|addr|valid)\[} [string map {\\ ""} [$net getName]]]} {
    continue
  }
  set east_pins {}
  set west_pins 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getBBox] xMin] >= $east_x} {
      lappend east_pins $iterm
    } else {
      incr west_pins
    }
  }
  if {[llength $east_pins] > 0 && $west_pins > 0} {
    lappend buses [list $net $east_pins]
  }
}

# Insert one repeater a bus, its height stepping through the spans by weight
set count [llength $buses]
set index 0
foreach bus $buses {
  lassign $bus net east_pins
  set name "bus_repeater_$index"
  set inst [odb::dbInst_create $block $repeater_master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType SIGNAL
  foreach iterm $east_pins {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output

  set offset [expr {$span_length * ($index + 0.5) / $count}]
  foreach span $spans {
    lassign $span low high weight
    if {$offset < ($high - $low) * $weight} {
      break
    }
    set offset [expr {$offset - ($high - $low) * $weight}]
  }
  $inst setLocation $column_x [expr {round($low + $offset / $weight)}]
  $inst setPlacementStatus PLACED
  incr index
}
utl::info FLW 943 "Inserted $index write-bus repeaters in the column channel."
