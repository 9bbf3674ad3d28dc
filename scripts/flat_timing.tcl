# Flat timing across the hierarchy

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rrc_top"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set nldm $flow_home/platforms/asap7/lib/NLDM
set path_count 10
set passed 0
set failed 0

proc result {ok check detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $check: $detail"
  } else {
    incr failed
    puts "FAIL $check: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

if {$corner ni {slow fast}} {
  puts "FAIL corner: unknown corner $corner, give slow or fast"
  exit 1
}
puts "flat_timing: $level in func mode at the $corner corner"

# List the copies of each level by instance, the root as ""
proc routed {module} {
  return [dict create module $module netlist build/$module/eco/results/6_final.v \
    spef build/$module/eco/results/6_final.spef]
}
switch $level {
  rrc_top {
    dict set copies "" [routed rrc_top]
    foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
      dict set copies $instance [routed rrc_bank]
    }
    dict set copies u_directory [routed rrc_directory]
  }
  rrc_bank - rrc_directory {
    dict set copies "" [routed $level]
  }
  default {
    puts "FAIL level: unknown level $level, give rrc_top, rrc_bank or rrc_directory"
    exit 1
  }
}
set partitions [lrange [dict keys $copies] 1 end]

proc label {instance} {
  return [expr {$instance eq "" ? $::level : $instance}]
}

proc netlists {} {
  return [lsort -unique [lmap copy [dict values $::copies] {dict get $copy netlist}]]
}

# Break one input when asked, to show that the check fails. The damaged
# copy is bank 2 at the top.
set victim [expr {$level eq "rrc_top" ? "u_bank2" : ""}]
switch $damage {
  "" {}
  missing {
    set instance [expr {$level eq "rrc_top" ? "u_directory" : ""}]
    dict set copies $instance netlist [file rootname [dict get $copies $instance netlist]]_absent.v
  }
  wrong_spef {
    set other [dict get {rrc_bank rrc_directory rrc_directory rrc_bank} [dict get $copies $victim module]]
    dict set copies $victim spef [dict get [routed $other] spef]
  }
  short_spef {
    set spef [dict get $copies $victim spef]
    if {[file exists $spef]} {
      file mkdir build/flat_timing/damaged
      set file [open $spef]
      set text [read $file]
      close $file
      set cut [string first "\n*D_NET" $text [expr {[string length $text] / 2}]]
      set short build/flat_timing/damaged/[dict get $copies $victim module]_short.spef
      set file [open $short w]
      puts $file [string range $text 0 $cut]
      close $file
      unset text
      dict set copies $victim spef $short
    }
  }
  default {
    puts "FAIL damage: unknown damage $damage, give missing, wrong_spef or short_spef"
    exit 1
  }
}
if {$damage ne ""} {
  puts "note: damaged on purpose ($damage)"
}

# Check the netlists, SPEFs and constraints
set missing {}
dict for {instance copy} $copies {
  foreach {kind file} [list netlist [dict get $copy netlist] SPEF [dict get $copy spef]] {
    if {![file exists $file]} {
      lappend missing "$kind of [label $instance] ($file)"
    }
  }
}
set sdc flow/$level/func.sdc
if {![file exists $sdc]} {
  lappend missing "constraints $sdc"
}
if {[llength $missing]} {
  result 0 files "[llength $missing] missing: [join $missing {; }]"
  finish
}

# Find the Vt flavours in use by their master suffix
set flavours {}
foreach netlist [netlists] {
  set file [open $netlist]
  set text [read $file]
  close $file
  foreach {suffix vt} {L LVT R RVT SL SLVT} {
    if {[string first "_ASAP7_75t_$suffix " $text] >= 0} {
      dict set flavours $vt 1
    }
  }
}
unset text
set flavours [dict keys $flavours]
puts "flat_timing: Vt flavours in use: [join $flavours {, }]"

# List this corner's views. The kit holds two SIMPLE_RVT_FF files under one
# library name, so the dates follow the platform's own corner lists.
set pvt [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt $flavours {
  lappend libraries $nldm/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
set srams {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
foreach sram $srams {
  lappend libraries $nldm/$sram.lib
}
set missing [lmap lib $libraries {expr {[file exists $lib] ? [continue] : $lib}}]
result [expr {![llength $missing]}] files [expr {[llength $missing] ? "missing views: [join $missing {, }]" :
  "[llength [netlists]] netlists and their SPEFs for [dict size $copies] copies, $sdc and [llength $libraries] views"}]
if {[llength $missing]} {
  finish
}

# Check that each SPEF was written for the module of its copy
set wrong {}
dict for {instance copy} $copies {
  set spef [dict get $copy spef]
  set file [open $spef]
  set head [read $file 4096]
  close $file
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> design]} {
    lappend wrong "[label $instance] gets $spef, which names no design"
  } elseif {$design ne [dict get $copy module]} {
    lappend wrong "[label $instance] ([dict get $copy module]) gets $spef of $design"
  }
}
result [expr {![llength $wrong]}] spef [expr {[llength $wrong] ? [join $wrong {; }] : \
  "every SPEF names the module of its copy"}]
if {[llength $wrong]} {
  finish
}

# Read the views and the netlists, and link the partitions as hierarchy.
# The kit's SIMPLE views time a few arcs from output pins (message 1212),
# which the platform silences too.
suppress_msg 1212
foreach lib $libraries {
  read_liberty $lib
}
puts "note: the SRAM views ([join $srams {, }]) are typical only, so figures through an SRAM are estimates"
foreach netlist [netlists] {
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}
# Check the link itself, because a failed link_design raises no error
if {[catch {link_design -no_black_boxes $level} message] || ![sta::network_is_linked]} {
  result 0 link "$level does not link, see the messages above"
  finish
}
set wrong {}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    lappend wrong "no instance $instance"
  } elseif {[get_property $cell ref_name] ne [dict get $copies $instance module]} {
    lappend wrong "$instance is a [get_property $cell ref_name]"
  }
}
result [expr {![llength $wrong]}] link [expr {[llength $wrong] ? [join $wrong {; }] : \
  "$level linked with [llength [get_cells -hierarchical *]] instances[expr {[llength $partitions] ? ", partitions [join $partitions {, }]" : ""}]"}]
if {[llength $wrong]} {
  finish
}

# Read each level's parasitics onto its copies
dict for {instance copy} $copies {
  set spef [dict get $copy spef]
  puts "flat_timing: reading $spef onto [label $instance]"
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Count the drivers of loaded nets that no SPEF or only part of one covers.
# A driver without loads, such as a clock tree's dummy load cell, has no
# parasitics to annotate.
proc copy_of {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::partitions ? $first : $::level}]
}
proc loaded {name} {
  if {[string first / $name] < 0} {
    return 1
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 1
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set kind ""
set counts {}
set examples {}
set idle 0
set totals {}
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set kind unannotated
    dict set totals $kind $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set kind partial
    dict set totals $kind $count
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $kind ne ""} {
    if {![loaded $name]} {
      incr idle
      continue
    }
    dict incr counts "[copy_of $name] $kind"
    if {[llength $examples] < 4} {
      lappend examples $name
    }
  } elseif {[regexp {^  \S} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    result 0 annotation "unparsed line in the annotation report: $line"
    finish
  }
}
if {[dict size $totals] != 2} {
  result 0 annotation "the annotation report gives no driver counts"
  finish
}
set short {}
foreach copy [concat [list $level] $partitions] {
  set none [expr {[dict exists $counts "$copy unannotated"] ? [dict get $counts "$copy unannotated"] : 0}]
  set part [expr {[dict exists $counts "$copy partial"] ? [dict get $counts "$copy partial"] : 0}]
  if {$none || $part} {
    lappend short "$copy $none unannotated and $part partly annotated"
  }
}
set unannotated [expr {[tcl::mathop::+ 0 {*}[dict values $counts]]}]
result [expr {!$unannotated}] annotation [expr {$unannotated ? "loaded drivers short of parasitics: [join $short {; }] (for example [join $examples {, }])" : \
  "every loaded driver annotated, $idle drivers without a load left out"}]

# Read the constraints with the built tree. The SRAM derates of the
# partitions' own constraints go with their instances.
set ::clock_tree_built 1
puts "flat_timing: reading $sdc"
read_sdc $sdc
foreach sram $srams {
  set cells [get_lib_cells -quiet */$sram]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
    set_timing_derate -early 1.10 -cell_check $cells
    set_timing_derate -late 1.10 -cell_check $cells
  }
}
set_propagated_clock [all_clocks]

# Silence the search's note that clk and apb_clk share no period. The two
# are asynchronous, and every path between them has its own bound.
suppress_msg 1010
puts "note: port budgets count from the mean clock arrival over every register in this session, SRAMs and\
  partition registers included, so port paths can differ by a few ps from the sign-off sessions"

# Find paths and read them out at once, since the next search frees them:
# slack, levels on the path, SRAM on the path, start and end
proc paths {args} {
  set rows {}
  foreach path_end [find_timing_paths {*}$args -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack] {
    set levels {}
    set sram ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      dict set levels [copy_of $name] 1
      if {[string first / $name] >= 0 &&
          [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set sram yes
      }
    }
    lappend rows [list [get_property $path_end slack] [join [dict keys $levels] +] $sram \
      [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$::path_count - 1}]]
}

proc path_table {title rows} {
  puts "\n$title"
  if {![llength $rows]} {
    puts "  no constrained path"
    return
  }
  puts [format "%9s  %-28s %-4s %-56s %s" slack_ps levels sram start end]
  foreach row $rows {
    lassign $row slack levels sram start end
    puts [format "%9.1f  %-28s %-4s %-56s %s" $slack $levels $sram [get_full_name $start] [get_full_name $end]]
  }
}

# Paths across a boundary: through a partition's pins at the top, from or
# to a port for a partition alone
if {[llength $partitions]} {
  set through [get_pins [lmap instance $partitions {string cat $instance /*}]]
  set boundary_name "paths through the pins of [join $partitions {, }]"
  puts "flat_timing: [llength $through] partition pins"
} else {
  set through {}
  set boundary_name "paths from or to the ports of $level"
}
proc boundary_paths {min_max} {
  if {[llength $::partitions]} {
    return [paths -path_delay $min_max -through $::through]
  }
  set rows [concat [paths -path_delay $min_max -from [all_inputs -no_clocks]] [paths -path_delay $min_max -to [all_outputs]]]
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$::path_count - 1}]]
}

# Report and judge setup and hold
set figures {}
foreach {check min_max} {setup max hold min} {
  puts "\n== [string totitle $check] (func, $corner)"
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  set failing [sta::endpoint_violation_count $min_max]
  set worst_paths [paths -path_delay $min_max]
  set crossing [boundary_paths $min_max]
  set boundary [expr {[llength $crossing] ? [lindex $crossing 0 0] : "none"}]
  puts [format "wns %.1f ps, tns %.1f ps, %d failing endpoints" $wns $tns $failing]
  path_table "worst $check paths" $worst_paths
  path_table "worst $check $boundary_name" $crossing

  # Expand the worst paths of the check that this corner mainly judges
  if {($check eq "setup") == ($corner eq "slow")} {
    foreach {title rows through_pins} [list "" $worst_paths {} " across a boundary" $crossing $through] {
      if {![llength $rows]} {
        continue
      }
      puts "\nworst $check path$title"
      lassign [lindex $rows 0] slack levels sram start end
      set options [expr {[llength $through_pins] ? [list -through $through_pins] : {}}]
      report_checks -path_delay $min_max -from $start {*}$options -to $end -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
    }
  }

  set constrained [expr {[llength $worst_paths] && abs($wns) < 1e20}]
  result [expr {$constrained && $wns >= 0}] $check [expr {$constrained ? \
    [format "wns %.1f ps, tns %.1f ps, %d failing endpoints, worst across a boundary %s ps" $wns $tns $failing \
      [expr {$boundary eq "none" ? "none" : [format %.1f $boundary]}]] : "no constrained path"}]
  dict set figures $check [list $wns $tns $failing $boundary]
}

# Print a line for the run records
lassign [dict get $figures setup] setup_wns setup_tns setup_failing setup_boundary
lassign [dict get $figures hold] hold_wns hold_tns hold_failing hold_boundary
puts [format "\nsummary: level=%s mode=func corner=%s setup_wns_ps=%.1f setup_tns_ps=%.1f setup_failing=%d boundary_setup_wns_ps=%s hold_wns_ps=%.1f hold_tns_ps=%.1f hold_failing=%d boundary_hold_wns_ps=%s unannotated_drivers=%d sram=estimate result=%s" \
  $level $corner $setup_wns $setup_tns $setup_failing \
  [expr {$setup_boundary eq "none" ? "none" : [format %.1f $setup_boundary]}] \
  $hold_wns $hold_tns $hold_failing [expr {$hold_boundary eq "none" ? "none" : [format %.1f $hold_boundary]}] \
  $unannotated [expr {$failed ? "FAIL" : "PASS"}]]
finish
