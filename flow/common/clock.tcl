# Constraints and repair against the built clock tree

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree rather than from an ideal clock at zero. This
# file is sourced inside a proc, so the flag is global.
set ::clock_tree_built 1
read_sdc flow/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]

# Estimate clock wires on M5, which the tree uses, rather than at the
# platform's default resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup, then hold. The write buses meet the queue entries straight
# from the ports with no hold budget, so hold takes more buffers than the
# resizer's default share of the design.
puts "clock: setup repair"
repair_timing -setup -setup_margin 0 -verbose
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
