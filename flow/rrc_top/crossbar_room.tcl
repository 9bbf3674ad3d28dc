# rrc_top room for the read crossbar in global placement

source $::env(RRC_SETUP)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the directory and the core's mid-height
set directory ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rrc_directory"} {
    set directory [$inst getBBox]
  }
}
if {$directory eq ""} {
  utl::error FLW 950 "No rrc_directory instance to place the crossbar's room beside."
}
set core [$block getCoreArea]
lassign $::rrc::level::crossbar_room width height density
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set x0 [expr {double([$directory xMax]) / $dbu}]
set x1 [expr {min($x0 + $width, double([$core xMax]) / $dbu)}]
set y0 [expr {$middle - $height / 2}]
set y1 [expr {$middle + $height / 2}]

# Keep the band's density down while global placement runs
create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
utl::info FLW 951 [format "Crossbar room at x %.1f to %.1f um, y %.1f to %.1f um, %d%% density in global placement." \
  $x0 $x1 $y0 $y1 $density]
