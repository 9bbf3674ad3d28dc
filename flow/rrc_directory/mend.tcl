# Setup mending after the ECO touchup. The directory's ECO round no longer
# runs it (flow/flow.mk says why); make runs it at commit 85799ae.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Load the database with clocks alone, as the ECO round does, so that the
# constraints can be read once the wires are annotated
set sdc [open $results/5_4_mend_clocks.sdc w]
puts $sdc "# Constraints follow once the SPEF is read"
close $sdc
load_design $::env(ECO_ODB).odb 5_4_mend_clocks.sdc
set_dont_use $::env(DONT_USE_CELLS)

proc mend_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF).spef
  }
}

# Read the flow constraints on the extracted wires, and the SPEF again
# after them, since their output loads void it
mend_read_spef
set ::clock_tree_built 1
read_sdc flow/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]
mend_read_spef

# Time the raw reset's hold as the test modes do
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set setup_target 3.0
set hold_target 2.0
set strong_cell BUFx12f_ASAP7_75t_L

# A wire this long (half perimeter of its pins, um) gets a drive buffer
set drive_span 40.0

proc mend_worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc mend_report {label} {
  puts [format "mend: %s, worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" $label \
    [mend_worst max] [mend_worst min] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

proc mend_is_buffer {cell} {
  return [regexp {^BUF} [get_property $cell ref_name]]
}

proc mend_is_inverter {cell} {
  return [regexp {^INV} [get_property $cell ref_name]]
}

# Half perimeter of the pins of a net, in um
proc mend_span {net} {
  set xs {}
  set ys {}
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($width + $height) / $::dbu}]
}

# Pins and arrivals of the worst setup path to an endpoint
proc mend_points {end} {
  set path [lindex [find_timing_paths -path_delay max -to $end] 0]
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  return $points
}

# Note every cell's master, place and pin connections, to find the nets
# that an edit touches
proc mend_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [mend_signature $inst]
}
remove_fillers
global_route -start_incremental
mend_report "touchup database"

# Collect the endpoints that miss setup
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0] {
  lappend misses [get_property $path endpoint]
}
puts "mend: [llength $misses] endpoints below 0 ps of setup"

# Move the path's load off the buffer nearest the endpoint onto that
# buffer's input net. The repair rounds left the misses behind two or three
# buffers in series on short wires, so the load saves a buffer stage and
# the net ahead of it takes one more pin. The SPEF still holds the moved
# pin's few microns of wire on its old net, so the read is a little high.
proc mend_move_load {end} {
  set points [mend_points $end]
  for {set index [expr {[llength $points] - 2}]} {$index > 0} {incr index -1} {
    set driver [lindex $points $index 0]
    set load [lindex $points [expr {$index + 1}] 0]
    if {[get_property $driver is_port] || [get_property $driver direction] ne "output"} {
      continue
    }
    set buffer [get_cells -of_objects $driver]
    set net [get_nets -of_objects $driver]
    if {![mend_is_buffer $buffer] || [llength [get_pins -of_objects $net -filter "direction == input"]] < 2} {
      continue
    }
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set setup_before [get_property $end slack_max]
    set worst_before [mend_worst max]
    set hold_worst_before [mend_worst min]
    set iterm [sta::sta_to_db_pin $load]
    set old_net [$iterm getNet]
    set new_net [[sta::sta_to_db_pin $input] getNet]
    $iterm disconnect
    $iterm connect $new_net
    set worst [mend_worst max]
    if {[get_property $end slack_max] > $setup_before && [get_property $load slack_min] >= $::hold_target
        && ($worst >= $worst_before || $worst >= $::setup_target)
        && ([mend_worst min] >= $hold_worst_before || [mend_worst min] >= $::hold_target)} {
      return [format "%s moved from %s to %s" [get_full_name $load] [$old_net getName] [$new_net getName]]
    }
    $iterm disconnect
    $iterm connect $old_net
    return ""
  }
  return ""
}

# Give the slowest stage of the path a strong buffer beside its driver,
# where a gate drives a long wire. The session keeps the old wire on the
# gate until the next extraction and reads the buffer's gain low or as a
# loss, so a trial here would judge it wrongly. The buffer is put in on the
# path's shape alone, once on a path, and the extraction after this step
# judges it.
set driven 0
proc mend_drive {end} {
  set points [mend_points $end]
  set slowest 0.0
  set driver {}
  for {set index 1} {$index < [llength $points] - 1} {incr index} {
    lassign [lindex $points $index] pin arrival
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match mend_drive_* [get_full_name $cell]]} {
      return ""
    }
    if {[mend_is_buffer $cell] || [mend_is_inverter $cell]
        || [mend_span [get_nets -of_objects $pin]] < $::drive_span} {
      continue
    }
    set stage [expr {[lindex $points [expr {$index + 1}] 1] - [lindex $points [expr {$index - 1}] 1]}]
    if {$stage > $slowest} {
      set slowest $stage
      set driver $pin
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set span [mend_span [get_nets -of_objects $driver]]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set name mend_drive_$::driven
  insert_buffer -buffer_cell [lindex [get_lib_cells */$::strong_cell] 0] -net [get_nets -of_objects $driver] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name $name -net_name ${name}_net
  set buffer {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set buffer [get_cells -of_objects $pin]
  }
  if {$buffer eq "" || [get_property $buffer ref_name] ne $::strong_cell} {
    error "mend: no drive buffer found after [get_full_name $driver]"
  }
  incr ::driven
  return [format "%s driven by %s over %.0f um (stage %.1f ps)" [get_full_name $driver] \
    [get_full_name $buffer] $span $slowest]
}

# Mend each miss, worst first, while it stays below the target
set moved 0
foreach end $misses {
  set label [get_full_name $end]
  set setup_before [get_property $end slack_max]
  set hold_before [get_property $end slack_min]
  set changes {}
  if {$setup_before < $setup_target} {
    set change [mend_move_load $end]
    if {$change ne ""} {
      lappend changes $change
      incr moved
    }
  }
  if {[get_property $end slack_max] < $setup_target} {
    set change [mend_drive $end]
    if {$change ne ""} {
      lappend changes $change
    }
  }
  puts [format "mend: %s setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s" $label $setup_before \
    [get_property $end slack_max] $hold_before [get_property $end slack_min] \
    [expr {[llength $changes] ? [join $changes ", "] : "left as it is"}]]
}
puts "mend: $moved loads moved ahead of a buffer, $driven wires given a drive buffer"
mend_report "estimate before routing"

# Legalize the new cells alone
set new_cells 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set placement_options {}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  set placement_options $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_options
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the nets on a new or moved cell, and on a rewired pin. A cell that
# kept its master and place keeps the wires of its other pins.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [mend_signature $inst]
  set was {}
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} {
      continue
    }
  }
  set kept [expr {$was ne "" && [lrange $was 0 1] eq [lrange $now 0 1]}]
  foreach {pin net} [lindex $was 2] {
    if {!$kept || ![dict exists [lindex $now 2] $pin] || [dict get [lindex $now 2] $pin] ne $net} {
      dict set touched $net 1
    }
  }
  foreach {pin net} [lindex $now 2] {
    if {!$kept || ![dict exists [lindex $was 2] $pin] || [dict get [lindex $was 2] $pin] ne $net} {
      dict set touched $net 1
    }
  }
}
set nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
    puts "mend: route [$net getName] again"
  }
}
puts "mend: $new_cells new cells, [llength $nets] nets touched"

# Route the touched nets again and keep every other wire, with the
# congestion allowance and the pin access retry of the ECO touchup
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_mend.rpt

if {[llength $nets] == 0} {
  puts "mend: no nets to route"
} else {
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set retried {}
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/5_4_mend_drc.rpt -output_maze $results/maze_mend.log -verbose 1} message]} {
      break
    }
    flush stdout
    after 2000
    set file [open $log_file]
    set text [read $file]
    close $file
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    set pin_name [lindex $found end]
    if {$attempt >= 8 || $pin_name eq "" || $pin_name in $retried} {
      error "mend: detailed route failed: $message"
    }
    lappend retried $pin_name
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "mend: detailed route failed at $pin_name, an instance the database does not hold"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "mend: route again with the net of $pin_name"
  }

  # Report what the router left
  set file [open $reports/5_4_mend_drc.rpt]
  set left [regexp -all {violation type:} [read $file]]
  close $file
  puts "mend: $left route violations left"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $results/$::env(ECO_OUT).odb
orfs_write_sdc $results/$::env(ECO_OUT).sdc
puts "mend: database written"
