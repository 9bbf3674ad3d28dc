# ECO round on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Load the database with clocks alone, so that the constraints can be read
# once the wires are annotated
set sdc [open $results/5_4_eco_clocks.sdc w]
puts $sdc "# Constraints follow once the SPEF is read"
close $sdc
load_design $::env(ECO_ODB).odb 5_4_eco_clocks.sdc

# Bar the flow's unused cells, which a session of its own does not inherit.
# Without this, repair_design took a hold cell (HB1xp67) as a wire buffer
# and its net came out at 420 ps of slew.
set_dont_use $::env(DONT_USE_CELLS)

# Read the flow constraints on the extracted wires. Their port budgets
# count from the register nearest the mean clock arrival, which sign-off
# finds again on the final database; the reference pin that the routed
# database was written with had moved by 24 to 39 ps, and the ECO repaired
# hold against it (run record rrc_bank_signoff). The SPEF is read again
# after the constraints, because their output loads void it.
proc eco_constraints {spef} {
  eco_read_spef $spef
  set ::clock_tree_built 1
  read_sdc flow/$::env(DESIGN_NAME)/flow.sdc
  set_propagated_clock [all_clocks]
  eco_read_spef $spef

  # Time the raw reset's hold as the test modes do. In test mode rst_n
  # bypasses the synchronizer and the tester drives it like data, while the
  # functional constraints leave its hold out.
  unset_path_exceptions -hold -from [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
}

# Extract the routed wires in a session of their own. Extraction rewrites
# the wires and drops the router's patches (8,396 M2 minimum-area errors in
# run record rrc_bank_eco), so the session that repairs and routes only
# reads the SPEF and the extracting session never writes its database.
proc eco_read_spef {name} {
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

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/$::env(ECO_SPEF).spef
  eco_constraints $::env(ECO_SPEF)
  source [file dirname [info script]]/balance.tcl
  ::rrc::balance::report $::env(ECO_LABEL)
  eco_report $::env(ECO_LABEL)
  exit
}

eco_constraints $::env(ECO_SPEF)
source [file dirname [info script]]/balance.tcl
set block [ord::get_db_block]

# Note every cell's master, place and pin connections, to find the nets
# that an edit touches. Pin swaps keep the master and place, and a removed
# buffer leaves its nets behind, so both are found by their connections.
proc eco_signature {inst} {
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
  dict set before [$inst getName] [eco_signature $inst]
}
set rerouted {}
remove_fillers
global_route -start_incremental

# Move the clock gates and leaves of port registers that sit far from the
# mean arrival on the extracted wires. Timing is repaired only in a later
# session, once the moved clock nets are routed and extracted again.
if {$step eq "clock"} {
  ::rrc::balance::report "routed, before clock balance"
  set out_name $::env(ECO_OUT)

  # Write the database as read when nothing moves. A round that routed no
  # nets still left the directory's global routes such that the repair that
  # followed stopped in rebuffering (RSZ-0074, found route to 1 pins,
  # expected 3).
  if {[::rrc::balance::adjust $::env(ECO_CLOCK_WINDOW)] == 0} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $results/$out_name.odb
    orfs_write_sdc $results/$out_name.sdc
    puts "eco: clock database written"
    exit
  }
} else {
  ::rrc::balance::report "routed, before $step"
  eco_report "routed, before $step"
  set out_name $::env(ECO_OUT)
}

if {$step eq "repair"} {
  # Repair slew, setup and hold on the extracted wires. The HB delay cells are
  # freed for hold alone, as after the tree. Hold repair keeps 15 ps of setup
  # in hand, since it times its new cells without their wires: a delay cell
  # that it put on a bank read-address input came out 14.6 ps over setup once
  # routed (run record rrc_bank_clock_balance).
  if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
  }
  # Repair setup by sizing alone where a move that rebuilds a net stops on a
  # net whose global route no longer reaches its pins (RSZ-0074, found route
  # to 1 pins, expected 3, on the directory's net6592). Without buffering
  # alone it stopped there again.
  set setup_options {-setup -setup_margin 5 -skip_last_gasp -verbose}
  if {[info exists ::env(ECO_SKIP_BUFFER_REMOVAL)] && $::env(ECO_SKIP_BUFFER_REMOVAL) == 1} {
    lappend setup_options -skip_buffer_removal
  }
  if {[info exists ::env(ECO_SETUP_REPAIR_ARGS)]} {
    lappend setup_options {*}$::env(ECO_SETUP_REPAIR_ARGS)
  }
  if {[catch {repair_timing {*}$setup_options} message]} {
    puts "eco: setup repair stopped ($message), again by sizing alone"
    repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -verbose
  }
  if {![info exists ::env(ECO_HOLD_REPAIR)] || $::env(ECO_HOLD_REPAIR)} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin 5 -setup_margin 15 -max_buffer_percent 10 -verbose
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  }

  # Mend the endpoints that hold repair leaves (RSZ-0064) with a delay cell
  # at the pin. Repair stopped at -4.9 ps on a scan input's first flop
  # (rdata[66]/SI) in run record rrc_bank_signoff.
  set mended 0
  foreach path [find_timing_paths -path_delay min -group_path_count 20 -slack_max 0] {
    set pin [get_property $path endpoint]
    insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0] -load_pins $pin \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    incr mended
}
  puts "eco: $mended hold endpoints mended with a delay cell"
}

# Mend the hold that repair leaves. Repair left the bank's read-address
# inputs at -0.1 ps, since its delay cell (HB4xp67, 106 ps at SS) needs more
# setup than they have beyond its 15 ps margin. A cell on the path, or the
# capturing register, takes its RVT twin instead. The twin has the same
# footprint and pins, but replace_cell drops the wires of every net on the
# cell, so those nets are routed again.
if {$step eq "touchup"} {
  # Aim 2 ps above hold. This session counts every input budget from one
  # register for both corners, while sign-off takes the register nearest the
  # mean at FF alone, and on the bank sign-off read 1.1 ps less hold than
  # this session on every input path (rd_addr[4] -1.2 against -0.1 ps).
  set hold_target 2.0
  set setup_floor 15.0

  # Worst setup (slack_max) or hold (slack_min) slack at any pin of a cell
  proc eco_worst_slack {inst property} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  proc eco_worst_setup {inst} {
    return [eco_worst_slack $inst slack_max]
  }

  # Keep a change only if the cell keeps the setup floor and the design's
  # worst setup either holds or stays above the floor
  proc eco_setup_kept {inst worst_before floor} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    return [expr {[eco_worst_setup $inst] >= $floor && ($worst >= $worst_before || $worst >= $floor)}]
  }

  # Swap cells of the path to their RVT twins until the endpoint reaches the
  # target, each time the twin that reaches it with the most setup left, or
  # else the one that gains the most hold
  proc eco_swap_twins {end cells target floor} {
    set swaps {}
    while {[get_property $end slack_min] < $target} {
      set best {}
      set best_score {}
      set hold_now [get_property $end slack_min]
      set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      foreach inst $cells {
        set master [get_property $inst ref_name]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
          continue
        }
        if {[[sta::sta_to_db_inst $inst] isDoNotTouch] || [get_lib_cells -quiet */$twin] eq ""} {
          continue
        }
        replace_cell $inst $twin
        set hold [get_property $end slack_min]
        set kept [eco_setup_kept $inst $worst_before $floor]
        set setup [eco_worst_setup $inst]
        replace_cell $inst $master
        if {!$kept || $hold <= $hold_now} {
          continue
        }
        set score [list [expr {$hold >= $target}] [expr {$hold >= $target ? $setup : $hold}]]
        if {$best eq "" || [lindex $score 0] > [lindex $best_score 0]
            || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
          set best [list $inst $master $twin]
          set best_score $score
        }
      }
      if {$best eq ""} {
        break
      }
      replace_cell [lindex $best 0] [lindex $best 2]
      lappend swaps $best
    }
    return $swaps
  }

  proc eco_worst_hold {inst} {
    return [eco_worst_slack $inst slack_min]
  }

  # Put the smallest delay cell at an input pin of the endpoint's worst hold
  # path, nearest the endpoint first, and keep the first one that brings the
  # endpoint's hold to the goal within the setup floor. A delay cell at the
  # endpoint itself costs the floor where a long path ends there too, as at
  # the directory's queue heads, which the bank grant also reaches.
  proc eco_branch_delay {end goal floor name {sizes HB1xp67}} {
    set path [lindex [find_timing_paths -path_delay min -to $end] 0]
    set pins {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        set pins [linsert $pins 0 $pin]
      }
    }
    foreach pin $pins {
      foreach size $sizes {
        set cell ${size}_ASAP7_75t_R
        set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin \
          -buffer_name $name -net_name ${name}_net
        set points [get_property [lindex [find_timing_paths -path_delay min -through $pin -to $end] 0] points]
        set buffer {}
        for {set index 1} {$index < [llength $points]} {incr index} {
          if {[get_full_name [get_property [lindex $points $index] pin]] eq [get_full_name $pin]} {
            set buffer [get_cells -of_objects [get_property [lindex $points [expr {$index - 1}]] pin]]
            break
          }
        }
        if {$buffer eq "" || [get_property $buffer ref_name] ne $cell} {
          error "eco: no delay cell found ahead of [get_full_name $pin]"
        }
        set kept [eco_setup_kept $buffer $worst_before $floor]
        if {[get_property $end slack_min] >= $goal && $kept} {
          return $buffer
        }
        remove_buffers $buffer

        # A larger delay cell costs more setup still
        if {!$kept} {
          break
        }
      }
    }
    return {}
  }

  # Mend the setup misses that repair leaves. A delay cell that an earlier
  # hold repair put on the path takes a smaller size while the hold through
  # it stays at the target. Where that is not enough, the slowest wire of the
  # path gets a drive buffer, and then the capturing register's clock is
  # delayed by one tree buffer if its own hold, with a delay cell on a branch
  # where needed, and the paths that it starts keep their margins. Setup
  # repair cannot make these moves here, since it leaves the delay cells
  # alone and the directory's buffering stops on RSZ-0074. An input path
  # counts from the late arrival of the register nearest the mean and ends
  # at the early arrival of its own, so the derates take about 40 ps at SS
  # even from a register on the mean (run record rrc_directory_setup_mend).
  if {[info exists ::env(ECO_SETUP_MEND)] && $::env(ECO_SETUP_MEND) == 1} {
    set setup_target 3.0

    # A wire whose slew passes this gets a drive buffer. The directory's
    # last touchup lowers the bar, also drives an input port's wire from a
    # buffer at the pin, and keeps each drive buffer that keeps hold, since
    # core 2's count gate enables missed setup behind an AO32x2 at 91.6 ps
    # of slew and credits[2] of port 3 behind rsp_credit[3], whose input
    # buffer sits 57 um from the pin. This session leaves the whole wire on
    # the driver, so it reads such a buffer as a loss, and on the AO32x2 the
    # buffer's removal dropped the net's wire and read +15.5 ps.
    set drive_slew 100.0
    if {[info exists ::env(ECO_DRIVE_SLEW)] && $::env(ECO_DRIVE_SLEW) ne ""} {
      set drive_slew $::env(ECO_DRIVE_SLEW)
    }
    set drive_ports [expr {[info exists ::env(ECO_DRIVE_PORTS)] && $::env(ECO_DRIVE_PORTS) == 1}]
    set drive_kept [expr {[info exists ::env(ECO_DRIVE_KEEP)] && $::env(ECO_DRIVE_KEEP) == 1}]
    set drivers_done {}
    set gate_delay [expr {[info exists ::env(ECO_GATE_DELAY)] && $::env(ECO_GATE_DELAY) == 1}]
    set gates_delayed 0

    # Put a tree buffer ahead of a clock pin, and give it and the pin's
    # database terminal
    proc eco_clock_delay {clock_pin name net_name} {
      insert_buffer -buffer_cell [lindex [get_lib_cells */$::rrc::balance::delay_cell] 0] \
        -load_pins $clock_pin -buffer_name $name -net_name $net_name
      set clock_iterm [sta::sta_to_db_pin $clock_pin]
      return [list [::rrc::balance::driver_inst [$clock_iterm getNet]] $clock_iterm]
    }

    # Take out a clock delay buffer with its branch delay cells, and join
    # the clock nets again
    proc eco_undo_clock_delay {buffer clock_iterm branch} {
      foreach delay $branch {
        remove_buffers $delay
      }
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      $clock_iterm disconnect
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $clock_iterm connect $input
    }

    # Registers clocked from a clock gate's output through the tree's buffers
    proc eco_gated_registers {gated_clock} {
      set found {}
      set pending [list $gated_clock]
      while {[llength $pending]} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          set cell [get_cells -of_objects $pin]
          if {[string match */CLK [get_full_name $pin]]} {
            lappend found $cell
          } elseif {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
            foreach out [get_pins -of_objects $cell] {
              if {[get_property $out direction] eq "output"} {
                lappend pending $out
              }
            }
          } else {
            error "eco: [get_full_name $pin] on a gated clock is neither a clock pin nor a buffer"
          }
        }
      }
      return $found
    }

    # Worst setup at the outputs and worst hold at the data inputs of registers
    proc eco_gated_slack {registers} {
      set launch 1e9
      set capture 1e9
      foreach register $registers {
        foreach pin [get_pins -of_objects $register] {
          set slack {}
          if {[get_property $pin direction] eq "output"} {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
              set launch [expr {min($launch, $slack)}]
            }
          } elseif {![string match */CLK [get_full_name $pin]]} {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack]} {
              set capture [expr {min($capture, $slack)}]
            }
          }
        }
      }
      return [list $launch $capture]
    }

    # Hold kept at a delayed register. This session reads the clock nets that
    # a buffer splits without their wires, and the routed wires took a
    # delayed register's hold 7.8 ps below the estimate (fill[2] of request
    # queue 3).
    set clock_hold [expr {$hold_target + 8.0}]
    set misses {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $setup_target] {
      set end [get_property $path endpoint]
      set delays {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          if {[regexp {^HB[2-4]xp67_ASAP7_75t_[LR]$} [get_property $cell ref_name]]} {
            lappend delays $cell
          }
        }
      }
      lappend misses [list [get_full_name $end] $end $delays]
    }
    puts "eco: [llength $misses] endpoints below $setup_target ps of setup"

    # Keep a delayed register within 30 ps of the mean clock arrival at
    # either corner, inside the sign-off bar on port registers
    set skew_bar 30.0
    set means {}
    foreach corner $::env(CORNERS) {
      dict set means $corner [mean_clock_arrival clk $corner]
    }
    proc eco_clock_offset {clock_pin means} {
      set arrivals [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] clk]
      set offset 0.0
      dict for {corner mean} $means {
        set time [sta::time_sta_ui [dict get $arrivals $corner]]
        if {abs($time - $mean) > abs($offset)} {
          set offset [expr {$time - $mean}]
        }
      }
      return $offset
    }

    set resized 0
    set driven 0
    set delayed 0
    set branches 0
    foreach miss $misses {
      lassign $miss label end delays
      set setup_before [get_property $end slack_max]
      set hold_before [get_property $end slack_min]
      set changes {}

      # Take each delay cell down one size at a time
      foreach cell $delays {
        set original [get_property $cell ref_name]
        while {[get_property $end slack_max] < $setup_target} {
          set master [get_property $cell ref_name]
          regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} $master -> size flavour
          if {$size <= 1} {
            break
          }
          set smaller HB[expr {$size - 1}]xp67_ASAP7_75t_$flavour
          replace_cell $cell $smaller
          if {[eco_worst_hold $cell] < $hold_target} {
            replace_cell $cell $master
            break
          }
        }
        set master [get_property $cell ref_name]
        if {$master ne $original} {
          lappend changes "[get_full_name $cell] to $master"
          incr resized
        }
      }

      # Drive the slowest wire of the path from a strong buffer beside its
      # driver. The SPEF keeps the whole wire on the driver until the next
      # extraction, so the gain is read low here and the buffer stays if the
      # endpoint gains at all.
      if {[get_property $end slack_max] < $setup_target} {
        set points [get_property [lindex [find_timing_paths -path_delay max -to $end] 0] points]
        set driver {}
        set slowest $drive_slew
        foreach point [lrange $points 1 end] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
              || [get_full_name $pin] in $drivers_done} {
            continue
          }
          set slew [get_property $pin slew_max]
          if {$slew > $slowest} {
            set slowest $slew
            set driver $pin
          }
        }
        set start [get_property [lindex $points 0] pin]
        if {$drive_ports && [get_property $start is_port] && [get_property $start direction] eq "input"
            && [get_full_name $start] ni $drivers_done && [get_property $start slew_max] > $slowest} {
          set slowest [get_property $start slew_max]
          set driver $start
        }
        if {$driver ne ""} {
          set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
          set slack_before [get_property $end slack_max]
          # Find a port's net through its terminal, which the timer does not
          # give for a port's pin
          if {[get_property $driver is_port]} {
            set bterm [$block findBTerm [get_full_name $driver]]
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set net [get_nets [[$bterm getNet] getName]]
          } else {
            lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
            set net [get_nets -of_objects $driver]
          }
          set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
          insert_buffer -buffer_cell [lindex [get_lib_cells */$::rrc::balance::strong_cell] 0] \
            -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name touchup_drive_$driven -net_name touchup_drive_net_$driven
          # Find the buffer as the load of the driver's net, which the
          # insertion gave a new net
          if {[get_property $driver is_port]} {
            set net [get_nets [[$bterm getNet] getName]]
          } else {
            set net [get_nets -of_objects $driver]
          }
          set buffer {}
          foreach pin [get_pins -of_objects $net] {
            if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
              set buffer [get_cells -of_objects $pin]
            }
          }
          set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
          if {$buffer eq ""} {
            error "eco: no drive buffer found after [get_full_name $driver]"
          }
          # A port's wire stays on the port until the next extraction, so a
          # buffer at a pin, like any drive buffer where they are kept, stays
          # if it keeps the hold target
          set by_rule [expr {$drive_kept || [get_property $driver is_port]}]
          if {[get_property $buffer ref_name] eq $::rrc::balance::strong_cell
              && [eco_worst_hold $buffer] >= $hold_target
              && ($by_rule || ([get_property $end slack_max] > $slack_before
                               && ($worst >= $worst_before || $worst >= $setup_target)))} {
            lappend drivers_done [get_full_name $driver]
            lappend changes [format "%s driven by %s from %.0f ps of slew" [get_full_name $driver] [get_full_name $buffer] $slowest]
            incr driven
          } elseif {[get_property $buffer ref_name] eq $::rrc::balance::strong_cell} {
            remove_buffers $buffer
          } else {
            error "eco: no drive buffer found after [get_full_name $driver]"
          }
        }
      }

      # Delay the clock of a clock gate whose enable misses setup, where the
      # registers that it gates keep the setup floor on the paths that they
      # start and the clock hold on the paths that they end. A gate takes
      # its clock early by design, so the skew bar of the port registers
      # does not apply to it.
      set gate {}
      if {$gate_delay && ![get_property $end is_port]
          && [string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} {
        set gate [get_cells -of_objects $end]
      }
      if {$gate ne "" && [get_property $end slack_max] < $setup_target} {
        set clock_pin {}
        set gated_clock {}
        foreach pin [get_pins -of_objects $gate] {
          if {[string match */CLK [get_full_name $pin]]} {
            set clock_pin $pin
          }
          if {[string match */GCLK [get_full_name $pin]]} {
            set gated_clock $pin
          }
        }
        set gated [eco_gated_registers $gated_clock]
        lassign [eco_gated_slack $gated] launch_before capture_before
        set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set slack_before [get_property $end slack_max]
        lassign [eco_clock_delay $clock_pin touchup_gate_$gates_delayed touchup_gate_net_$gates_delayed] buffer clock_iterm
        lassign [eco_gated_slack $gated] launch capture

        # Give a gated register's input that falls below the clock hold a
        # delay cell on a branch, as at a delayed register, of the smallest
        # size that reaches it. Core 2's slot 8 gate left a scan input at
        # -6.1 ps with HB1 alone.
        set branch {}
        if {$capture < $clock_hold} {
          foreach register $gated {
            foreach pin [get_pins -of_objects $register] {
              set hold [get_property $pin slack_min]
              if {[get_property $pin direction] eq "input" && ![string match */CLK [get_full_name $pin]]
                  && [string is double -strict $hold] && $hold < $clock_hold} {
                set delay [eco_branch_delay $pin $clock_hold $setup_floor touchup_branch_[expr {$branches + [llength $branch]}] \
                  {HB1xp67 HB2xp67 HB3xp67 HB4xp67}]
                if {$delay ne ""} {
                  lappend branch $delay
                }
              }
            }
          }
          lassign [eco_gated_slack $gated] launch capture
        }
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {[get_property $end slack_max] > $slack_before
            && $launch >= min($setup_floor, $launch_before) && $capture >= min($clock_hold, $capture_before)
            && ($worst >= $worst_before || $worst >= $setup_target)} {
          lappend changes [format "gate clock delayed by %s, %d gated registers at %.1f ps of setup and %.1f ps of hold" \
            [$buffer getName] [llength $gated] $launch $capture]
          incr gates_delayed
          foreach delay $branch {
            lappend changes "[get_full_name $delay] inserted"
            incr branches
          }
        } else {
          lappend changes [format "gate clock not delayed, enable at %.1f ps, gated registers at %.1f ps of setup and %.1f ps of hold" \
            [get_property $end slack_max] $launch $capture]
          eco_undo_clock_delay $buffer $clock_iterm $branch
        }
      }

      # Delay the clock of the capturing register
      if {[get_property $end slack_max] < $setup_target && ![get_property $end is_port] && $gate eq ""} {
        set register [get_cells -of_objects $end]
        set clock_pin {}
        foreach pin [get_pins -of_objects $register] {
          if {[string match */CLK [get_full_name $pin]]} {
            set clock_pin $pin
          }
        }
        set launch_before 1e9
        foreach pin [get_pins -of_objects $register] {
          if {[get_property $pin direction] eq "output"} {
            set launch_before [expr {min($launch_before, [get_property $pin slack_max])}]
          }
        }
        if {$clock_pin ne "" && $launch_before >= $setup_floor} {
          set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
          set slack_before [get_property $end slack_max]
          lassign [eco_clock_delay $clock_pin touchup_clock_$delayed touchup_clock_net_$delayed] buffer clock_iterm
          set launch 1e9
          foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin direction] eq "output"} {
              set launch [expr {min($launch, [get_property $pin slack_max])}]
            }
          }
          set branch {}
          foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin direction] eq "input" && $pin ne $clock_pin
                && [get_property $pin slack_min] < $clock_hold} {
              set delay [eco_branch_delay $pin $clock_hold $setup_floor touchup_branch_[expr {$branches + [llength $branch]}]]
              if {$delay ne ""} {
                lappend branch $delay
              }
            }
          }
          set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
          set offset [eco_clock_offset $clock_pin $means]
          if {[get_property $end slack_max] > $slack_before && $launch >= $setup_floor
              && [eco_worst_hold $register] >= $clock_hold && abs($offset) <= $skew_bar
              && ($worst >= $worst_before || $worst >= $setup_target)} {
            lappend changes [format "clock delayed by %s to %+.1f ps from the mean" [$buffer getName] $offset]
            incr delayed
            foreach delay $branch {
              lappend changes "[get_full_name $delay] inserted"
              incr branches
            }
          } else {
            eco_undo_clock_delay $buffer $clock_iterm $branch
          }
        }
      }
      puts [format "eco: %s setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s" $label $setup_before \
        [get_property $end slack_max] $hold_before [get_property $end slack_min] \
        [expr {[llength $changes] ? [join $changes ", "] : "left as it is"}]]
    }
    puts "eco: $resized delay cells made smaller, $driven wires given a drive buffer, $delayed register clocks delayed,\
      $gates_delayed gate clocks delayed,\
      $branches branch delay cells inserted"
  }

  # Give the registers that miss hold on one net a delay cell of their own
  # together, the smallest that brings the worst of them to the target within
  # the setup floor, placed at their centre, before the passes below give
  # each endpoint its own. Each request input of the directory drives four
  # queue entries, late on the tree at FF, beside two gates of the head path,
  # and hold repair buffered none of them: the touchup put 792 delay cells
  # among the entries, and their route kept 30 violations (run record
  # rrc_port_faults, section The directory on the mended RTL).
  proc eco_driver {pin} {
    return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  }

  proc eco_share_hold {target floor} {
    set nets [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max $target] {
      set end [get_property $path endpoint]
      if {![get_property $end is_port]} {
        dict lappend nets [get_full_name [get_nets -of_objects $end]] $end
      }
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set shared 0
    set ends 0
    dict for {net loads} $nets {
      if {[llength $loads] < 2} {
        continue
      }
      set x 0
      set y 0
      foreach end $loads {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $end]] getLocation] px py
        set x [expr {$x + double($px) / $micron / [llength $loads]}]
        set y [expr {$y + double($py) / $micron / [llength $loads]}]
      }
      set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set kept {}
      foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
        set name eco_share_$shared
        insert_buffer -buffer_cell [lindex [get_lib_cells */${size}_ASAP7_75t_R] 0] -load_pins $loads \
          -location [list $x $y] -buffer_name $name -net_name ${name}_net
        set buffer [eco_driver [lindex $loads 0]]
        if {![string match "${name}*" [get_full_name $buffer]]} {
          error "eco: no shared delay cell found ahead of [get_full_name [lindex $loads 0]]"
        }
        set hold 1e9
        foreach end $loads {
          set hold [expr {min($hold, [get_property $end slack_min])}]
        }
        if {![eco_setup_kept $buffer $worst_before $floor]} {
          remove_buffers $buffer
          break
        }
        set kept [list $size $hold]
        if {$hold >= $target} {
          break
        }
        remove_buffers $buffer
      }
      if {$kept eq ""} {
        puts "eco: $net, [llength $loads] loads, no shared delay cell keeps the setup floor"
        continue
      }
      lassign $kept size hold
      if {![string match "eco_share_${shared}*" [get_full_name [eco_driver [lindex $loads 0]]]]} {
        insert_buffer -buffer_cell [lindex [get_lib_cells */${size}_ASAP7_75t_R] 0] -load_pins $loads \
          -location [list $x $y] -buffer_name eco_share_$shared -net_name eco_share_${shared}_net
      }
      puts [format "eco: %s, %d loads share %s, worst hold %.1f ps" $net [llength $loads] $size $hold]
      incr shared
      incr ends [llength $loads]
    }
    puts "eco: $shared shared delay cells for $ends endpoints"
  }

  if {[info exists ::env(ECO_HOLD_SHARE)] && $::env(ECO_HOLD_SHARE) == 1} {
    eco_share_hold $hold_target $setup_floor
  }

  # Mend the endpoints in up to three passes, and look again for endpoints
  # that a delay cell sped up by taking its pin off a shared net. An endpoint
  # that took a delay cell and is still below the target comes back in the
  # next pass for another; the rebuilt directory's queue entry
  # g_queue[0].u_queue/entry[3] took one and stopped at -0.4 ps with 110 ps
  # of setup left (run record rrc_rebuild, section Directory). An endpoint
  # that nothing changed is not taken again.
  set twins {}
  set inserted 0
  set done {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    # Collect the endpoints and the cells of their worst hold paths first,
    # since a path's points do not survive a cell swap
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $hold_target] {
      set end [get_property $path endpoint]
      set label [get_full_name $end]
      if {[dict exists $done $label]} {
        continue
      }
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend cells [get_cells -of_objects $pin]
        }
      }
      if {![get_property $end is_port]} {
        lappend cells [get_cells -of_objects $end]
      }
      lappend misses [list $label $end $cells]
    }
    if {![llength $misses]} {
      break
    }
    puts "eco: pass $pass, [llength $misses] endpoints below $hold_target ps of hold"

    foreach miss $misses {
      lassign $miss label end cells
      set hold_before [get_property $end slack_min]
      set setup_before [get_property $end slack_max]
      set swaps [eco_swap_twins $end $cells $hold_target $setup_floor]

      # Where the twins fall short, put the smallest delay cell at the pin in
      # their place, and the twins again on top if it is not enough. The delay
      # cell is taken out again if it costs the setup floor.
      if {[get_property $end slack_min] < $hold_target && ![get_property $end is_port]} {
        foreach swap [lreverse $swaps] {
          replace_cell [lindex $swap 0] [lindex $swap 1]
        }
        set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
        insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0] -load_pins $end \
          -buffer_name touchup_hold_$inserted -net_name touchup_hold_net_$inserted
        set path [lindex [find_timing_paths -path_delay min -to $end] 0]
        set buffer [get_cells -of_objects [get_property [lindex [get_property $path points] end-1] pin]]
        if {[get_property $buffer ref_name] ne "HB1xp67_ASAP7_75t_R"} {
          error "eco: no delay cell found ahead of $label"
        }
        if {[eco_setup_kept $buffer $worst_before $setup_floor]} {
          set swaps [list [list $buffer {} inserted] {*}[eco_swap_twins $end $cells $hold_target $setup_floor]]
          incr inserted
        } else {
          remove_buffers $buffer
          set branch {}
          if {[info exists ::env(ECO_SETUP_MEND)] && $::env(ECO_SETUP_MEND) == 1} {
            set branch [eco_branch_delay $end [expr {[get_property $end slack_min] + 0.5}] $setup_floor \
              touchup_hold_$inserted]
          }
          if {$branch ne ""} {
            set swaps [list [list $branch {} inserted] {*}[eco_swap_twins $end $cells $hold_target $setup_floor]]
            incr inserted
          } else {
            foreach swap $swaps {
              replace_cell [lindex $swap 0] [lindex $swap 2]
            }
          }
        }
      }

      set changes {}
      set took_delay 0
      foreach swap $swaps {
        lassign $swap inst master twin
        if {$twin eq "inserted"} {
          lappend changes "[get_full_name $inst] inserted"
          set took_delay 1
        } else {
          lappend changes "[get_full_name $inst] to $twin"
          lappend twins [sta::sta_to_db_inst $inst]
        }
      }
      if {!$took_delay} {
        dict set done $label 1
      }
      puts [format "eco: %s hold %.1f to %.1f ps, setup %.1f to %.1f ps, %s" $label $hold_before \
        [get_property $end slack_min] $setup_before [get_property $end slack_max] \
        [expr {[llength $changes] ? [join $changes ", "] : "left as it is"}]]
    }
  }
  puts "eco: [llength $twins] cells swapped to their RVT twin, $inserted delay cells inserted"

  # Keep the swapped cells out of the legalization, since their pins did not
  # move, and route their nets again. On the bank a swapped register's five
  # nets were left without wires (5 opens at sign-off, write_data[189]).
  foreach inst $twins {
    dict set before [$inst getName] [eco_signature $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $rerouted} {
        lappend rerouted $net
        puts "eco: route [$net getName] again, on swapped [$inst getName]"
      }
    }
  }

  # Drive each pin over its slew limit from a strong buffer beside the net's
  # driver. Design repair times its moves without the extracted wires
  # (EST-0027, wire load models), and on the bank it left read_data[250] at
  # 328.5 ps against 320 ps at the slow corner. The buffer's output net has
  # no parasitics until the next extraction, which reads the slew again, so
  # here the buffer stays if its cell keeps the hold target and the setup
  # floor (or the pin's setup before, where that was lower).
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set slew_pins {}
  foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      if {[get_pins -quiet $name] ne "" && [lsearch -exact $slew_pins $name] < 0} {
        lappend slew_pins $name
      }
    }
  }
  puts "eco: [llength $slew_pins] pins over their slew limit"
  set slew_buffers 0
  foreach name $slew_pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      puts "eco: $name left over its slew limit, its net has no cell driver"
      continue
    }
    set slew_before [get_property $pin slew_max]
    set setup_before [get_property $pin slack_max]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$::rrc::balance::strong_cell] 0] \
      -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name touchup_slew_$slew_buffers -net_name touchup_slew_net_$slew_buffers

    # Find the buffer on the driver's net
    set buffer ""
    foreach other [get_pins -of_objects [get_nets -of_objects $driver]] {
      if {[get_property $other direction] eq "input"} {
        set buffer [get_cells -of_objects $other]
      }
    }
    if {$buffer eq "" || [get_property $buffer ref_name] ne $::rrc::balance::strong_cell} {
      error "eco: no drive buffer found after [get_full_name $driver]"
    }
    if {[eco_worst_hold $buffer] >= $hold_target && [eco_worst_setup $buffer] >= min($setup_floor, $setup_before)} {
      puts [format "eco: %s at %.1f ps of slew driven by %s, setup %.1f to %.1f ps" $name $slew_before \
        [get_full_name $buffer] $setup_before [eco_worst_setup $buffer]]
      incr slew_buffers
    } else {
      puts [format "eco: %s left at %.1f ps of slew, a drive buffer took setup from %.1f to %.1f ps" $name \
        $slew_before $setup_before [eco_worst_setup $buffer]]
      remove_buffers $buffer
    }
  }
  puts "eco: $slew_buffers slew drive buffers inserted"

  # Route again every net that the last route left in violation. The bank's
  # second clock round ended at one M2 spacing violation between a clock net
  # and an SRAM's edge, and both repair rounds, which did not route that net,
  # kept it to the end.
  set drc_file $reports/5_4_eco_drc.rpt
  if {[file exists $drc_file]} {
    set file [open $drc_file]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $rerouted} {
        lappend rerouted $net
        puts "eco: route [$net getName] again, named in [file tail $drc_file]"
      }
    }
  }
}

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
set placement_options {}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  set placement_options $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_options
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the nets on a new, removed, resized, moved or rewired cell
set ::touched {}
proc eco_touch {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    dict set ::touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [eco_signature $inst]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} {
      continue
    }
    foreach {pin net} [lindex $was 2] {
      eco_touch $net
    }
  }
  foreach {pin net} [lindex $now 2] {
    eco_touch $net
  }
}
dict for {name was} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach {pin net} [lindex $was 2] {
      eco_touch $net
    }
  }
}
foreach net $rerouted {
  dict set ::touched [$net getName] $net
}
puts "eco: $new_cells new cells, [dict size $::touched] nets touched"

# Route the touched nets again and keep every other wire
foreach net [dict values $::touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Allow congestion in the incremental route and leave it to the router. The
# directory's 1,948 touched nets stopped here with congestion (GRT-0116),
# and with it allowed the router ended at 0 violations (run record
# rrc_directory_queue_route).
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

# A touched net with two or more pins and no guides is left open by the
# router with no violation counted: the directory's first touchup on the
# mended RTL left three nets between a delay cell and its register so, in
# the row beside it, and sign-off LVS found them open. The incremental
# route gave them none again when a pin was connected anew (run record
# rrc_port_faults). Such a net gets guides on M1 to M3 over the global
# route cells that its pins span, and a net still without guides stops the
# step.
proc eco_unguided {} {
  set found {}
  foreach net [dict values $::touched] {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}

# The grid line at or below a coordinate, or at or above it
proc eco_grid_line {lines value side} {
  set best {}
  foreach line $lines {
    if {$side eq "below" && $line <= $value && ($best eq "" || $line > $best)} {
      set best $line
    }
    if {$side eq "above" && $line >= $value && ($best eq "" || $line < $best)} {
      set best $line
    }
  }
  return $best
}

set unguided [eco_unguided]
if {[llength $unguided]} {
  puts "eco: [llength $unguided] touched nets without guides, given guides: [join [lmap net $unguided {$net getName}] {, }]"
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set grid_x [concat [$grid getGridX] [$die xMax]]
  set grid_y [concat [$grid getGridY] [$die yMax]]
  set tech [[ord::get_db] getTech]
  foreach net $unguided {
    set x0 {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    set rect [odb::Rect]
    $rect init [eco_grid_line $grid_x $x0 below] [eco_grid_line $grid_y $y0 below] \
      [eco_grid_line $grid_x $x1 above] [eco_grid_line $grid_y $y1 above]
    foreach name {M1 M2 M3} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer $rect 0
    }
  }
  set unguided [eco_unguided]
  if {[llength $unguided]} {
    error "eco: [llength $unguided] touched nets still without guides: [join [lmap net $unguided {$net getName}] {, }]"
  }
}

# Route, and when the router stops on an untouched pin that has lost its
# access point beside a new cell (DRT-1231, u_slots/tag[590]/SI in the
# directory's first round), take that pin's net into the route and run
# again. The pin is read back from this session's log.
if {[dict size $::touched] == 0} {
  puts "eco: no nets to route"
} else {
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set retried {}
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/5_4_eco_drc.rpt -output_maze $results/maze_eco.log -verbose 1} message]} {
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
      error "eco: detailed route failed: $message"
    }
    lappend retried $pin_name
    # The log keeps the database's own escapes in the instance name
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: detailed route failed at $pin_name, an instance the database does not hold"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: route again with the net of $pin_name"
  }

  # Report what the router left, since the session goes on regardless
  set file [open $reports/5_4_eco_drc.rpt]
  set left [regexp -all {violation type:} [read $file]]
  close $file
  puts "eco: $left route violations left"

  # The router counts no open, so every touched net with two or more pins
  # must have a wire
  set open {}
  foreach net [dict values $::touched] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "eco: [llength $open] touched nets without a wire: [join $open {, }]"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $results/$out_name.odb
orfs_write_sdc $results/$out_name.sdc
puts "eco: $step database written"
