# rrc_top floorplan

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/rrc_top/setup.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl

# Swap flops for scan flops
::rrc::scan::swap_flops $::rrc::level::scan_enable

# Check the die against the outline of these partition views
set block [ord::get_db_block]
set outline [::rrc::level::outline]
set die [$block getDieArea]
lassign [dict get $outline die] - - die_width die_height
if {abs([::rrc::floorplan::um [$die xMax]] - $die_width) > 0.002 ||
    abs([::rrc::floorplan::um [$die yMax]] - $die_height) > 0.002} {
  utl::error FLW 934 "The die does not match the outline of the partition views; rerun the outline step."
}

# Place the banks in two columns of two
set slots {}
foreach {name orient column row} $::rrc::level::banks {
  set slot [list rrc_bank $name $orient]
  set x [lindex [dict get $outline columns] $column]
  set y [dict get $outline rows $row]
  ::rrc::floorplan::place_slot $slot $x $y
  lappend slots $slot
}

# Place the directory east of the banks
set slot [list rrc_directory $::rrc::level::directory R0]
::rrc::floorplan::place_slot $slot {*}[dict get $outline directory]
lappend slots $slot
::rrc::floorplan::check_slots $slots

# Report the channels between partitions
set bank_boxes [lmap slot [lrange $slots 0 3] {[::rrc::floorplan::slot_instance $slot] getBBox}]
set directory_box [[::rrc::floorplan::slot_instance [lindex $slots 4]] getBBox]
set row_channel [::rrc::floorplan::um [expr {[[lindex $bank_boxes 0] yMin] - [[lindex $bank_boxes 1] yMax]}]]
set column_channel [::rrc::floorplan::um [expr {[[lindex $bank_boxes 2] xMin] - [[lindex $bank_boxes 0] xMax]}]]
set directory_channel [::rrc::floorplan::um [expr {[$directory_box xMin] - [[lindex $bank_boxes 2] xMax]}]]
foreach {label width} [list rows $row_channel columns $column_channel directory $directory_channel] {
  if {$width > $::rrc::level::channel + 0.001} {
    utl::error FLW 936 [format "The channel between %s is %.3f um, more than %.1f um." $label $width $::rrc::level::channel]
  }
  utl::info FLW 937 [format "Channel between %s: %.3f um." $label $width]
}

# Name the spans of the edges that take pins
set core [$block getCoreArea]
set spans [dict create \
  west [list [::rrc::floorplan::um [$core yMin]] [::rrc::floorplan::um [$core yMax]]] \
  east [list [::rrc::floorplan::um [$core yMin]] [::rrc::floorplan::um [$core yMax]]] \
  middle [list [::rrc::floorplan::um [[lindex $bank_boxes 0] xMax]] [::rrc::floorplan::um [[lindex $bank_boxes 2] xMin]]] \
  east_strip [list [::rrc::floorplan::um [$directory_box xMax]] [::rrc::floorplan::um [$core xMax]]]]

# Place pins by interface
foreach {side layer span patterns} $::rrc::level::pin_sides {
  set range [expr {$span eq "edge" ? [dict get $spans $side] : [dict get $spans $span]}]
  ::rrc::floorplan::place_side $side $layer $range $patterns
}

# Fence the port units into their strips, up to the partitions' edges. The
# fences are inclusive, so crossbar, port and repair buffers may share the
# strips once fences.tcl adds them.
set fence_boxes [dict create \
  west [list [$core xMin] [$core yMin] [[lindex $bank_boxes 0] xMin] [$core yMax]] \
  east [list [$directory_box xMax] [$core yMin] [$core xMax] [$core yMax]]]
foreach {strip patterns} $::rrc::level::fences {
  set region [odb::dbRegion_create $block ${strip}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $fence_boxes $strip]
  set group [odb::dbGroup_create $region ${strip}_units]
  set members 0
  foreach inst [$block getInsts] {
    set path [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp -- $pattern $path]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 938 "The $strip fence takes no instance."
  }
  utl::info FLW 939 [format "Fenced %d cells into the %s strip." $members $strip]
}
