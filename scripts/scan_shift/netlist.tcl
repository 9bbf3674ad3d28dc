# Scan chain walk and netlist of a placed level

set odb $::env(ODB)
set out_dir $::env(OUT_DIR)
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk"}]
set reset_ports [expr {[info exists ::env(RESET_PORTS)] ? $::env(RESET_PORTS) : "rst_n"}]
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]
set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : ""}]

read_db $odb
set block [ord::get_db_block]
set top [$block getName]
puts "scan_shift: read $odb (top $top, [llength [$block getInsts]] instances)"

proc is_scan_flop {inst} {
  return [string match "SDFH*_ASAP7_75t_*" [[$inst getMaster] getName]]
}

# Tell whether a net comes from test_mode through buffers
proc from_test_mode {net} {
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_mode"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Find what a net feeds through buffers, inverters and test-mode gates.
# Each hit is {flop inst inversions}, {partition inst chain inversions} or
# {port name inversions}.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry current inversions
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend found [list partition $inst $chain $inversions]
      } elseif {[regexp {^AND\d} [$master getName]]} {
        # Pass the gates that hold scan_out low outside test mode, since
        # the shift holds test_mode at 1
        set held 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] ne $pin} {
            if {[$input getNet] eq "NULL" || ![from_test_mode [$input getNet]]} {
              set held 0
            }
          }
        }
        if {$held} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $inversions]
          }
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
        set flip [expr {$kind in {INV CKINV} ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inversions ^ $flip}]]
          }
        }
      }
    }
  }
  return $found
}

# Read the chains of a partition from its own walk
proc partition_chains {master} {
  global partition_dir
  set file_name [file join $partition_dir $master chains.txt]
  if {![file exists $file_name]} {
    error "no chain walk of partition $master in $file_name; run scan_shift on $master first"
  }
  set chains {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) inversions (\d+)} $line -> k length inversions]} {
      dict set chains $k [list $length $inversions]
    }
  }
  close $file
  return $chains
}

# Count the chains by their scan_out ports
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  puts "FAIL walk: $top has no scan_out ports"
  exit 1
}

# Walk every chain from scan_in to scan_out
set walk_failed 0
set lengths {}
set parities {}
set orders {}
set chain_file [open [file join $out_dir chains.txt] w]
for {set k 0} {$k < $chain_count} {incr k} {
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_name "scan_out\[$k\]"
  set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
  set length 0
  set inversions 0
  set order {}
  set problem ""
  set visited {}
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "breaks after $length flops"
      break
    }
    set hits [scan_loads $net]
    set steps [lsearch -all -inline -regexp -index 0 $hits {^(flop|partition)$}]
    if {[llength $steps] > 1} {
      set problem "forks after $length flops"
    } elseif {[llength $steps] == 1} {
      set step [lindex $steps 0]
      set inst [lindex $step 1]
      if {[dict exists $visited [$inst getName]]} {
        set problem "loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      if {[lindex $step 0] eq "flop"} {
        incr length
        set inversions [expr {$inversions + [lindex $step 2] + 1}]
        lappend order [$inst getName]
        set net [[$inst findITerm QN] getNet]
      } else {
        set inner [lindex $step 2]
        set master [[$inst getMaster] getName]
        if {[catch {partition_chains $master} chains]} {
          set problem $chains
          break
        }
        lassign [dict get $chains $inner] inner_length inner_inversions
        incr length $inner_length
        set inversions [expr {$inversions + [lindex $step 3] + $inner_inversions}]
        lappend order "[$inst getName]/scan_in\[$inner\]"
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
    } else {
      set ports [lsearch -all -inline -index 0 $hits port]
      set port [lsearch -inline -exact -index 1 $ports $out_name]
      if {$port eq ""} {
        set problem "ends after $length flops without reaching $out_name"
      } else {
        set inversions [expr {$inversions + [lindex $port 2]}]
      }
      break
    }
  }
  if {$problem ne ""} {
    puts "FAIL chain $k: walk $problem"
    set walk_failed 1
  } else {
    puts "scan_shift: chain $k walked, $length flops, $inversions inversions"
  }
  puts $chain_file "chain $k length $length inversions $inversions"
  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
  lappend orders $order
}
close $chain_file

# Every scan flop must sit on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set stitched 0
foreach order $orders {
  incr stitched [llength [lsearch -all -not -glob $order {*/scan_in\[*}]]
}
if {$stitched != $scan_flops} {
  puts "FAIL walk: [expr {$scan_flops - $stitched}] of $scan_flops scan flops are on no chain"
  set walk_failed 1
} else {
  puts "scan_shift: all $scan_flops scan flops are on a chain"
}

# Write each chain's order, scan_in first
set order_file [open [file join $out_dir order.txt] w]
for {set k 0} {$k < $chain_count} {incr k} {
  foreach name [lindex $orders $k] {
    puts $order_file "$k $name"
  }
}
close $order_file
if {$walk_failed} {
  exit 1
}

# Damage one chain in memory only: bypass the flop in the middle of chain 1
# by feeding the next flop from the bypassed one's scan input
if {$damage eq "bypass"} {
  set k [expr {min(1, $chain_count - 1)}]
  set middle [expr {[llength [lindex $orders $k]] / 2}]
  set skipped [$block findInst [lindex $orders $k [expr {$middle - 1}]]]
  set next [$block findInst [lindex $orders $k $middle]]
  set source [[$skipped findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $source
  puts "scan_shift: damaged chain $k, [$skipped getName] bypassed in the netlist copy"
} elseif {$damage ne ""} {
  puts "FAIL damage: unknown damage $damage"
  exit 1
}

write_verilog [file join $out_dir netlist.v]
puts "scan_shift: wrote [file join $out_dir netlist.v]"

# List the masters and stub the physical-only ones
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set master_file [open [file join $out_dir masters.txt] w]
set stub_file [open [file join $out_dir physical.v] w]
puts $stub_file "// Physical-only cells, written by scripts/scan_shift/netlist.tcl"
foreach name [lsort [dict keys $masters]] {
  set signal_pins 0
  foreach mterm [[dict get $masters $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    puts $stub_file "module $name;\nendmodule"
  } else {
    puts $master_file $name
  }
}
close $master_file
close $stub_file

# Write the bench settings and the connections of the level
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base $name
  regexp {^(.*)\[\d+\]$} $name -> base
  dict set ports $base [$bterm getIoType]
}
set connections {}
dict for {name direction} $ports {
  if {$direction eq "OUTPUT"} {
    if {$name eq "scan_out"} {
      lappend connections ".scan_out(scan_out)"
    } else {
      lappend connections ".$name\()"
    }
  } elseif {$name in $clock_ports} {
    lappend connections ".$name\(clk)"
  } elseif {$name in $reset_ports} {
    lappend connections ".$name\(1'b1)"
  } elseif {$name in {test_mode scan_en}} {
    lappend connections ".$name\(1'b1)"
  } elseif {$name eq "scan_in"} {
    lappend connections ".scan_in(scan_in)"
  } else {
    lappend connections ".$name\('0)"
  }
}
set settings [open [file join $out_dir chains.svh] w]
puts $settings "// Chains of $top, written by scripts/scan_shift/netlist.tcl"
puts $settings "`define SCAN_CHAINS $chain_count"
set setup {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend setup "lengths\[$k\] = [lindex $lengths $k]; parities\[$k\] = [lindex $parities $k];"
}
puts $settings "`define SCAN_SETUP [join $setup { }]"
puts $settings "`define SCAN_DUT $top dut ([join $connections {, }])"
close $settings
puts "scan_shift: $chain_count chains of [join $lengths {, }] flops"
