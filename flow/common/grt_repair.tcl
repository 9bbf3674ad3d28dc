# Repair after global route

# Repair slew, setup and hold on global-route parasitics, then route every
# net again from the start. The flow's own repair routes only the changed
# nets, and that incremental route stops on a router fault (GRT-0183, heap
# underflow in 3D maze routing) in these partitions.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Read the flow constraints again on the global-route parasitics, so that
# the port budgets count from the mean clock arrival of the routed tree, as
# the ECO round and sign-off count them, rather than from the one that the
# tree step wrote. The parasitics are estimated again, since the
# constraints' output loads void them.
set ::clock_tree_built 1
read_sdc flow/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt repair: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair slew and load, then setup with a margin for the detailed route
set margins {}
foreach {variable option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend margins $option $::env($variable)
  }
}
set repaired 0
if {![info exists ::env(GRT_REPAIR_DESIGN)] || $::env(GRT_REPAIR_DESIGN)} {
  repair_design {*}$margins -verbose
  set repaired 1
}
if {![info exists ::env(GRT_SETUP_REPAIR)] || $::env(GRT_SETUP_REPAIR)} {
  set setup_options {}
  if {[info exists ::env(GRT_SETUP_REPAIR_ARGS)]} {
    set setup_options $::env(GRT_SETUP_REPAIR_ARGS)
  }
  repair_timing -setup -setup_margin 10 {*}$setup_options -verbose
  set repaired 1
}

# Free the HB delay cells for hold repair alone, as after the tree
if {![info exists ::env(GRT_HOLD_REPAIR)] || $::env(GRT_HOLD_REPAIR)} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set hold_options {}
  if {[info exists ::env(GRT_HOLD_REPAIR_ARGS)]} {
    set hold_options $::env(GRT_HOLD_REPAIR_ARGS)
  }
  repair_timing -hold -hold_margin 10 -max_buffer_percent 10 {*}$hold_options -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set repaired 1
}
if {!$repaired} {
  puts "grt repair: no repair on this level, global route kept"
  return
}

# Legalize the new and resized cells, as far as placement lets them move
set placement_options {}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  set placement_options $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_options
check_placement -verbose

# Route every net again on the repaired placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
puts "grt repair: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
