# rrc_bank floorplan

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/rrc_bank/setup.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl

# Swap flops for scan flops
::rrc::scan::swap_flops $::rrc::level::scan_enable

# Place the macro pairs along the north edge, pin edges facing
set core [[ord::get_db_block] getCoreArea]
set core_top [::rrc::floorplan::um [$core yMax]]
set x [::rrc::floorplan::um [$core xMin]]
::rrc::floorplan::check_slots $::rrc::level::macro_row

foreach {west east} $::rrc::level::macro_row {
  lassign [::rrc::floorplan::slot_size $west] west_width west_height
  lassign [::rrc::floorplan::slot_size $east] east_width east_height
  set west_inst [::rrc::floorplan::place_slot $west $x [expr {$core_top - $west_height}]]
  set channel_left [::rrc::floorplan::um [[$west_inst getBBox] xMax]]
  set east_inst [::rrc::floorplan::place_slot $east [expr {$channel_left + $::rrc::level::pin_channel}] \
    [expr {$core_top - $east_height}]]

  set x [::rrc::floorplan::um [[$east_inst getBBox] xMax]]
}

# Place pins by interface
foreach {side layer span patterns} $::rrc::level::pin_sides {
  ::rrc::floorplan::place_side $side $layer $span $patterns
}
