# Layout picture of a level

# Draw the placed level, or the database that ODB names
set level_dir $::env(LEVEL_DIR)
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$level_dir/results/3_place.odb"}]
set block [ord::get_db_block]

# Write the outline, blockages, instances and pins as boxes in dbu
set boxes $level_dir/reports/picture_boxes.txt
set out [open $boxes w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDFH* $name]} {
    set kind flop
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out

# Draw them with KLayout, which needs no display
exec $python [file dirname [info script]]/picture.py $boxes $::env(PICTURE) >@ stdout 2>@ stderr
puts "picture: $::env(PICTURE)"
