# rrc_top floorplan and scan facts

namespace eval ::rrc::level {
  variable name rrc_top

  # Outline, in um. The die is fixed, so the west strip's width goes to the
  # east strip: at 16 um, the placed write units filled 32% of the west
  # strip, and the response units and the read crossbar 73% of the east,
  # where the detailed route did not converge.
  variable aspect 2.0
  variable margin 2.16
  variable channel 12.0
  # The channels between the columns are narrower than the row channel,
  # which sets the die's height. At 12 um they held 13% and 17% cells at
  # global route, while the east strip held 59% of its area at global
  # placement, more than the placement density of 55% (run record
  # rrc_top_crossbar).
  variable column_channel 8.0
  variable west_strip 12.0
  variable east_strip_min 36.0

  # Macro origins snap to sites and M5 tracks in x, and to rows in y
  variable grid_x 0.432
  variable grid_y 0.27

  # Partitions: instance, orientation, column (0 west), row
  variable banks {
    u_bank0 R0 0 north
    u_bank1 MX 0 south
    u_bank2 R0 1 north
    u_bank3 MX 1 south
  }
  variable directory u_directory

  # Keep-out around every partition, in um (rows are cut to it)
  variable halo 1.0

  # Fences: strip and the patterns of the unit instances held in it. The
  # units hold the port registers, and without a fence the write units
  # follow their buses into the channels, 100 um from the pins that they
  # decode. The read crossbar shares the east strip with the response units.
  # Left free, it sat in the channels at mid-height, and its 1,024 outputs
  # crossed the directory there, where the router has only M6 across.
  variable fences {
    west {{^g_write\[\d\]\.u_write_port/}}
    east {{^g_request\[\d\]\.u_request_port/} {^g_response\[\d\]\.u_response_port/} {^u_read_crossbar/}}
  }

  # Room for the read crossbar: a band of the east strip along the
  # directory's edge, at mid-height, whose placement density global
  # placement keeps to the given percentage. Without it the crossbar's
  # AND-OR gates sat there at 20 pins a square um, the detailed route
  # stalled on their nets, and the response units' flops kept to the rest
  # of the strip. Detailed placement and the steps after it see no blockage.
  # Band: width from the directory's edge, height, in um, and density in %.
  variable crossbar_room {14.0 130.0 40}

  # Pin sides by interface: side layer span patterns. A span names the part
  # of the edge: edge (whole core edge), middle (the channel between the bank
  # columns) or east_strip. Each port's handshake and control pins sit at
  # the middle of its edge, next to the logic that decodes them, and the
  # data buses fill the edge to the north and south.
  variable pin_sides {
    west  M4 edge       {wr3_data wr2_data
                         wr3_valid wr3_ready wr3_tag wr3_tile wr3_length wr3_last
                         wr2_valid wr2_ready wr2_tag wr2_tile wr2_length wr2_last
                         wr1_valid wr1_ready wr1_tag wr1_tile wr1_length wr1_last
                         wr0_valid wr0_ready wr0_tag wr0_tile wr0_length wr0_last
                         wr1_data wr0_data}
    east  M4 edge       {rsp3_data rsp2_data
                         req3_* rsp3_valid rsp3_ready rsp3_kind rsp3_slot rsp3_last rsp3_error
                         req2_* rsp2_valid rsp2_ready rsp2_kind rsp2_slot rsp2_last rsp2_error
                         req1_* rsp1_valid rsp1_ready rsp1_kind rsp1_slot rsp1_last rsp1_error
                         req0_* rsp0_valid rsp0_ready rsp0_kind rsp0_slot rsp0_last rsp0_error
                         rsp1_data rsp0_data}
    north M5 middle     {scan_in clk rst_n test_mode scan_en scan_out}
    north M5 east_strip {apb_clk apb_rst_n apb_paddr apb_psel apb_penable apb_pwrite
                         apb_pwdata apb_prdata apb_pready apb_pslverr}
  }

  # Scan
  variable chains 4
  variable scan_in {scan_in[%d]}
  variable scan_out {scan_out[%d]}
  variable scan_enable scan_en
  variable async_ports {rst_n apb_rst_n}
  variable apb_chain 4

  # Spare cells: a cluster of one scan flop and the gates below in every part
  # of the grid that has rows, and clusters beside each anchor (instance and
  # clock port). The APB read path runs on apb_clk, the status register on
  # clk. Insertion aims at 3.5% of the placed cell area, because the tree and
  # repair add to that area later.
  variable spare_clock clk
  variable spare_vt L
  variable spare_gates {NAND2x1 NOR2x1 INVx1 AOI21x1}
  variable spare_square 30.0
  variable spare_share 3.5
  variable spare_share_min 2.0
  variable spare_anchors {u_register_block clk u_apb_bridge apb_clk}
  variable spare_anchor_clusters 2
  variable spare_anchor_reach 5.0

  # Routing
  variable top_signal_layer M7
  variable partition_layer M5
}

proc ::rrc::level::snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc ::rrc::level::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Derive the outline and partition origins from the partitions' LEF sizes
proc ::rrc::level::outline {} {
  variable aspect
  variable margin
  variable channel
  variable column_channel
  variable west_strip
  variable east_strip_min
  variable grid_x
  variable grid_y

  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {key master_name} {bank rrc_bank directory rrc_directory} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 931 "No LEF macro $master_name is loaded."
    }
    set width($key) [expr {double([$master getWidth]) / $dbu}]
    set height($key) [expr {double([$master getHeight]) / $dbu}]
  }

  # Bank rows flush with the core's south and north edges
  set core_height [snap_down [expr {2 * $height(bank) + $channel}] $grid_y]
  if {$height(directory) > $core_height} {
    utl::error FLW 932 [format "The directory (%.3f um) is taller than two banks and a channel (%.3f um)." \
      $height(directory) $core_height]
  }
  set south_y $margin
  set north_y [expr {$margin + $core_height - $height(bank)}]

  # Die at the aspect ratio
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [snap_down [expr {$aspect * $die_height}] $grid_x]

  # Columns west to east
  set column0_x [snap_up [expr {$margin + $west_strip}] $grid_x]
  set column1_x [snap_down [expr {$column0_x + $width(bank) + $column_channel}] $grid_x]
  set directory_x [snap_down [expr {$column1_x + $width(bank) + $column_channel}] $grid_x]
  set directory_y [snap_down [expr {$margin + ($core_height - $height(directory)) / 2}] $grid_y]
  set core_right [expr {$die_width - $margin}]
  set east_strip [expr {$core_right - $directory_x - $width(directory)}]
  if {$east_strip < $east_strip_min} {
    utl::error FLW 933 [format "The east strip is %.3f um wide, less than %.1f um." $east_strip $east_strip_min]
  }

  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $margin $margin $core_right [expr {$margin + $core_height}]] \
    columns [list $column0_x $column1_x] \
    rows [dict create south $south_y north $north_y] \
    directory [list $directory_x $directory_y] \
    bank_size [list $width(bank) $height(bank)] \
    directory_size [list $width(directory) $height(directory)] \
    east_strip $east_strip]
}
