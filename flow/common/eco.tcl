# ECO round on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_base.odb 5_3_base.sdc
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Keep the constraints that the routed database was written with. Their
# port budgets already count from the built tree's mean arrival, and
# reading the flow SDC again would replace input delays that name a
# reference pin, which OpenSTA does not survive.
set_propagated_clock [all_clocks]

# Time the raw reset's hold as the test modes do. In test mode rst_n
# bypasses the synchronizer and the tester drives it like data, while the
# functional constraints leave its hold out.
source /opt/signoff/sdc.tcl
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]

# Extract the routed wires for both corners
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
}

eco_extract 5_4_eco_before
eco_report "routed"

# Note every cell's master and place, to find the nets that repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold on the extracted wires. The HB delay cells are
# freed for hold alone, as after the tree.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Legalize the new and resized cells alone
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
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the nets on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $new_cells new cells, [dict size $touched] nets touched"

# Route every signal net again from the guides. The router takes the guides
# of all nets from the incremental global route, and wires left in place
# only short against the new ones (485,644 violations and a crash when only
# the touched nets were cleared).
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $reports/5_4_eco_drc.rpt -output_maze $results/maze_eco.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the routed database before the extraction, which drops the
# router's patches and left 8,396 M2 minimum-area errors in the database
# of the first ECO route (rrc_bank_eco)
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc

# Report the repaired partition
eco_extract 5_4_eco_after
eco_report "after repair"
