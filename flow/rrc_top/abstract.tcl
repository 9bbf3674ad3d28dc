# Partition views from a routed or placed database

set level $::env(LEVEL)
set view $::env(VIEW)
set level_dir build/$level
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
puts "abstract: $level $view"

# Read the routed level with its extracted parasitics. ODB, SPEF and
# VIEWS_DIR point elsewhere to try other views; a database without a SPEF
# beside it is timed at placement parasitics, with its clock tree when it
# has one and an ideal clock otherwise.
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$level_dir/eco/results/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $odb].spef"}]
set routed [file exists $spef]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$level_dir/abstract"}]
file mkdir $views_dir
read_db $odb
set tree 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}

# Head each view with a line that says what it rests on. The SRAM arcs come
# from typical-only views, so every view is an estimate.
if {$routed} {
  set source_text "extracted parasitics and its built clock tree, SRAM arcs from typical-only views"
} elseif {$tree} {
  set source_text "placement parasitics and its built clock tree, not the routed view"
} else {
  set source_text "placement parasitics and an ideal clock, not the routed view"
}
proc mark_estimate {path open close} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file [string trimright "$open Estimate: $::level from [file tail $::odb], $::source_text $close"]
  puts -nonewline $file $text
  close $file
}

if {$view eq "lef"} {
  # Cut each supply pin into pieces along its strap. The top's drop analysis
  # draws a block's current from the centre of each pin shape, so a whole
  # strap would take it in at mid-height, while inside the partition the
  # rails feed each strap along its length. The pieces abut and cover the
  # same metal.
  # SUPPLY_PIECE_UM sets another length to try.
  set piece_um [expr {[info exists ::env(SUPPLY_PIECE_UM)] ? $::env(SUPPLY_PIECE_UM) : 2.16}]
  set block [ord::get_db_block]
  set piece [expr {round($piece_um * [$block getDbUnitsPerMicron])}]
  set pieces 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus $status
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set vertical [expr {$y1 - $y0 > $x1 - $x0}]
        set start [expr {$vertical ? $y0 : $x0}]
        set end [expr {$vertical ? $y1 : $x1}]
        set count [expr {max(1, round(double($end - $start) / $piece))}]
        for {set i 0} {$i < $count} {incr i} {
          set low [expr {$start + ($end - $start) * $i / $count}]
          set high [expr {$start + ($end - $start) * ($i + 1) / $count}]
          if {$vertical} {
            odb::dbBox_create $bpin $layer $x0 $low $x1 $high
          } else {
            odb::dbBox_create $bpin $layer $low $y0 $high $y1
          }
          incr pieces
        }
      }
    }
  }
  puts "abstract: supply pins in $pieces pieces of about $piece_um um"

  # Write the LEF with every occupied layer blocked
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef

  # Keep M5 obstructed only in bands along the edges that carry M5 pins. The
  # global router halves M6 in every gcell over a block's M5 obstruction (its
  # rule for the fat vias of a layer change). Over the whole block that left
  # the top's buses 4 of the 8.9 M6 tracks in a gcell, and a band on an edge
  # without M5 pins cut every M6 track that crosses that edge. The top blocks
  # the rest on M5 itself (flow/rrc_top/global_route.tcl), so the router sees
  # the same metal.
  set band_um 0.6
  set file [open $views_dir/$level.lef]
  set lines [split [read $file] "\n"]
  close $file
  set edited {}
  set pin_boxes {}
  set m4_boxes {}
  set pin ""
  set supply 0
  set in_obs 0
  set layer ""
  set banded 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set supply 0
      set layer ""
    } elseif {[regexp {^  END } $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {USE (POWER|GROUND)} $line]} {
      set supply 1
    } elseif {[regexp {^  OBS} $line]} {
      set in_obs 1
      set layer ""
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$in_obs && $layer eq "M5"} {
        continue
      }
    } elseif {$pin ne "" && !$supply && $layer eq "M5" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend pin_boxes [list $x0 $y0 $x1 $y1]
    } elseif {$in_obs && $layer eq "M4" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend m4_boxes [list $x0 $y0 $x1 $y1]
    } elseif {$in_obs && $layer eq "M5" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      # The top finds the block's extent on M4, so M5 must cover the same box
      if {$m4_boxes ne [list [list $x0 $y0 $x1 $y1]]} {
        utl::error FLW 957 "The M5 obstruction of $level is not its M4 obstruction ($m4_boxes)."
      }

      # Find the edges that carry M5 pins
      set sides {}
      foreach box $pin_boxes {
        lassign $box px0 py0 px1 py1
        if {$py0 < $y0 + $band_um} {
          dict set sides south 1
        } elseif {$py1 > $y1 - $band_um} {
          dict set sides north 1
        } elseif {$px0 < $x0 + $band_um} {
          dict set sides west 1
        } elseif {$px1 > $x1 - $band_um} {
          dict set sides east 1
        } else {
          utl::error FLW 956 "An M5 pin of $level lies $band_um um or more inside its edges."
        }
      }
      set bands [dict create \
        south [list $x0 $y0 $x1 [expr {$y0 + $band_um}]] \
        north [list $x0 [expr {$y1 - $band_um}] $x1 $y1] \
        west [list $x0 $y0 [expr {$x0 + $band_um}] $y1] \
        east [list [expr {$x1 - $band_um}] $y0 $x1 $y1]]
      if {[dict size $sides] > 0} {
        lappend edited "    LAYER M5 ;"
      }
      foreach side [dict keys $sides] {
        lappend edited [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[dict get $bands $side]]
      }
      set band_sides [dict keys $sides]
      incr banded
      continue
    }
    lappend edited $line
  }
  if {$banded != 1} {
    utl::error FLW 952 "Expected one M5 obstruction in the LEF of $level, found $banded."
  }
  set file [open $views_dir/$level.lef w]
  puts -nonewline $file [join $edited "\n"]
  close $file
  puts "abstract: M5 obstruction kept as $band_um um bands along the $band_sides edges"
  mark_estimate $views_dir/$level.lef "#" ""
  puts "abstract: wrote $views_dir/$level.lef"
  exit
}
if {$view ni {SS TT FF}} {
  utl::error FLW 951 "Unknown view $view; give lef, SS, TT or FF."
}

# Read this corner's views of the Vt flavours in use and of the SRAMs. The
# kit holds two SIMPLE_RVT_FF files under one library name; the dates pick
# the set that the platform's corner lists use.
set block [ord::get_db_block]
set flavours {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set srams [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
set vt_names {L LVT R RVT SL SLVT}
source $platform/liberty_suppressions.tcl
foreach flavour [dict keys $flavours] {
  set vt [dict get $vt_names $flavour]
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${view}_nldm_{211120,220122,220123}.lib*] {
    read_liberty $lib
  }
}
foreach sram [dict keys $srams] {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# Read the partition's SDC without its driving cells. write_timing_model
# would count the clock port's driver into every arc and flatter hold at the
# top by about 25 ps. SDC_MODE=capture writes the capture-mode model that
# gives the view its scan_en arcs.
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
set sdc_in [open flow/$level/$mode.sdc]
set sdc_out [open $views_dir/$level.$mode.views.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
if {$routed || $tree} {
  set ::clock_tree_built 1
}
read_sdc $views_dir/$level.$mode.views.sdc

# Write the timing model at this corner's parasitics
if {$routed} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
}
set_clock_latency -source 0 [all_clocks]

# Write the capture-mode model alone
if {$mode ne "func"} {
  write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_${view}_$mode.lib
  puts "abstract: wrote $views_dir/${level}_${view}_$mode.lib"
  exit
}

# Note the mean clock arrival at the registers, which the top's placement
# takes as the partition's insertion delay while its own clock is ideal
set insertion [mean_clock_arrival clk]
set file [open $views_dir/${level}_$view.insertion w]
puts $file [format "%.1f" $insertion]
close $file
puts "abstract: mean clock arrival [format %.1f $insertion] ps"

write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib

# Take scan_en's arcs from the capture-mode model. func.sdc holds scan_en at
# 0, so the func model gives the pin no arc, and the top's capture mode
# would time scan_en to its own flops alone.
proc pin_group {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set index $start} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [list $start $index]
      }
    }
  }
  return {}
}
set capture_lib $views_dir/${level}_${view}_capture.lib
if {![file exists $capture_lib]} {
  utl::error FLW 958 "No capture-mode model $capture_lib to take scan_en's arcs from."
}
set file [open $capture_lib]
set capture [read $file]
close $file
set file [open $views_dir/${level}_$view.lib]
set model [read $file]
close $file
set from [pin_group $capture scan_en]
set to [pin_group $model scan_en]
if {$from eq {} || $to eq {}} {
  utl::error FLW 959 "scan_en is missing from the capture-mode or the func model of $level."
}
set group [string range $capture {*}$from]
foreach type {setup_rising hold_rising} {
  if {![string match "*timing_type : $type;*" $group]} {
    utl::error FLW 960 "The capture-mode model of $level gives scan_en no $type arc."
  }
}
set model [string replace $model {*}$to $group]
set file [open $views_dir/${level}_$view.lib w]
puts -nonewline $file $model
close $file
puts "abstract: scan_en arcs taken from [file tail $capture_lib]"
mark_estimate $views_dir/${level}_$view.lib "/*" "*/"
puts "abstract: wrote $views_dir/${level}_$view.lib"
