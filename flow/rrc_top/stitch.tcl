# rrc_top spare cells and scan chains after global placement

set flow_dir [file dirname [file dirname [info script]]]
source $::env(RRC_SETUP)
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl

# Drop the crossbar's room, which only global placement is meant to see
set room 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr room
  }
}
utl::info FLW 952 "Removed $room partial placement blockages after global placement."

# Add spare cells ahead of the stitch, so that their flops join the chains
::rrc::spares::insert

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Sort the scan flops of each clock net into a serpentine of 20 um columns,
# and join the clock nets of a clock one after another. A clock gate's
# flops share a branch of the tree, so their links need no hold delay; a
# link between two gates' branches does. Taken by position alone, 8,076 of
# the 10,739 links joined two clock nets, and hold repair put a buffer on
# 7,653 of them, 7,129 in the east strip.
set column [expr {20 * $dbu}]
set domains [dict create clk {} apb_clk {}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![::rrc::scan::is_scan_flop $inst]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [clock_port $clock_net]
  if {![dict exists $domains $port]} {
    utl::error FLW 971 "Scan flop [$inst getName] is clocked from no known clock port ($port)."
  }
  lassign [::rrc::scan::center $inst] x y
  set index [expr {$x / $column}]
  set key [expr {$index % 2 ? -$y : $y}]
  dict lappend groups [list $port [$clock_net getName]] [list $index $key $inst $x $y]
}
# Sort each clock net's flops by column after the position in it, and the
# clock nets by the column and height of their flops' mean position; lsort
# keeps equal keys in order
foreach port [dict keys $domains] {
  set ranked {}
  dict for {group entries} $groups {
    if {[lindex $group 0] ne $port} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      set sum_x [expr {$sum_x + [lindex $entry 3]}]
      set sum_y [expr {$sum_y + [lindex $entry 4]}]
    }
    set index [expr {int($sum_x / [llength $entries] / $column)}]
    set mean_y [expr {int($sum_y / [llength $entries])}]
    set sorted [lsort -integer -index 1 $entries]
    lappend ranked [list $index [expr {$index % 2 ? -$mean_y : $mean_y}] \
      [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 2}]]
  }
  set order {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    lappend order {*}[lindex $group 2]
  }
  dict set domains $port $order
  utl::info FLW 977 "Scan flops of $port: [llength $order] on [llength $ranked] clock nets."
}

# Keep each synchronizer's second stage right behind its first: the
# stages that take an asynchronous port, and the two-flop synchronizers
# between the clocks, whose stages are named meta and q. The flip-flop that
# passes rst_n to the partitions has its second stage inside them, so it
# only must not end a chain.
set pairs [::rrc::scan::first_stages $block $::rrc::level::async_ports]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*_sync)/meta(\$.*)?$} $name -> prefix]} {
    set second ""
    foreach candidate [$block getInsts] {
      if {[string match "$prefix/q*" [$candidate getName]] && [::rrc::scan::is_scan_flop $candidate]} {
        set second [$candidate getName]
      }
    }
    dict set pairs $name $second
  }
}
# Sort by column after the position in it; lsort keeps equal keys in order
foreach port [dict keys $domains] {
  set order [dict get $domains $port]
  dict for {first second} $pairs {
    set first_inst [$block findInst $first]
    if {[lsearch -exact $order $first_inst] < 0} {
      continue
    }
    if {$second eq ""} {
      continue
    }
    set second_inst [$block findInst $second]
    set order [lsearch -all -inline -not -exact $order $second_inst]
    set index [lsearch -exact $order $first_inst]
    set order [linsert $order [expr {$index + 1}] $second_inst]
  }
  # Start the order with a first stage that would otherwise end it, since
  # the last chain always ends on the last flop
  if {[dict exists $pairs [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  dict set domains $port $order
}

# Join a list of flops behind a start net and return the net of the last
proc join_chain {chain start} {
  set previous $start
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# Drive a chain's end through a buffer of its own beside its last flop,
# since the last flop's output also feeds logic
proc end_buffer {chain net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_end_buffer_$name"]
  set buffered [odb::dbNet_create $block "scan_end_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

# Cut a domain's order into chains, never behind a first stage
proc cut_chains {order chains pairs} {
  set count [llength $order]
  set per_chain [expr {int(ceil(double($count) / $chains))}]
  set start 0
  set result {}
  for {set k 0} {$k < $chains} {incr k} {
    set end [expr {$k == $chains - 1 ? $count - 1 : min($count - 1, $start + $per_chain - 1)}]
    while {$end < $count - 1 && [dict exists $pairs [[lindex $order $end] getName]]} {
      incr end
    }
    lappend result [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
  return $result
}

# Stitch the clk flops into the four chains behind the directory's chains.
# Each chain then ends on the gate that holds scan_out low in functional
# operation.
set directory [$block findInst $::rrc::level::directory]
set lengths {}
set index 0
foreach chain [cut_chains [dict get $domains clk] $::rrc::level::chains $pairs] {
  set start [[$directory findITerm [format $::rrc::level::scan_out $index]] getNet]
  if {$start eq "NULL"} {
    utl::error FLW 973 "The directory's scan_out\[$index\] is not connected."
  }
  set loads {}
  foreach iterm [$start getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $directory} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    utl::error FLW 974 "The directory's scan_out\[$index\] reaches no gate."
  }
  set end [end_buffer $chain [join_chain $chain $start] clk_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $end
  }
  lappend lengths [llength $chain]
  incr index
}
utl::info FLW 975 "Stitched the clk scan flops into chains of [join $lengths {, }]."

# Stitch the apb_clk flops into chain 4 from scan_in[4] to scan_out[4],
# held low outside test mode by a gate of its own as the other outputs are
set chain [dict get $domains apb_clk]
set apb_chain $::rrc::level::apb_chain
set start [::rrc::scan::input_buffer $block [format $::rrc::level::scan_in $apb_chain]]
set end [end_buffer $chain [join_chain $chain $start] apb_clk]
set out [$block findBTerm [format $::rrc::level::scan_out $apb_chain]]
set old [$out getNet]
$out disconnect
if {$old ne "NULL"} {
  ::rrc::scan::remove_dead_ties $old
}
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$apb_chain"]
set gated [odb::dbNet_create $block "scan_out_gated_$apb_chain"]
[$gate findITerm A] connect $end
[$gate findITerm B] connect [::rrc::scan::port_net $block test_mode]
[$gate findITerm Y] connect $gated
$out connect $gated
set pin [[lindex [$out getBPins] 0] getBBox]
set core [$block getCoreArea]
$gate setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}] \
  [expr {[$core yMax] - [[$gate getMaster] getHeight]}]
$gate setPlacementStatus PLACED
utl::info FLW 976 "Stitched [llength $chain] apb_clk scan flops into chain $apb_chain."

# Connect the supplies of the new buffers and gate
global_connect
