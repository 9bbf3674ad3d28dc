# rrc_top flow constraints (ps, fF)

source flow/rrc_top/func.sdc

# Free scan_en so that repair buffers its tree of about 10,000 loads and the
# shift paths get hold repair. Shift runs at 10 ns, so the tree may take the
# whole core period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Give scan_en most of the shift period. It is constant in every sign-off
# mode and changes only between shift and capture, where both clocks run at
# 10 ns. At the core period its tree of about 10,000 loads failed by up to
# 474 ps after the tree step and filled setup repair with its endpoints.
set_max_delay 9000 -from [get_ports scan_en]

# Partition insertion while the top's clock is ideal
# The partitions' views carry their own clock insertion in every arc, so
# until the top has its tree, each partition's clock pin is set that much
# ahead of the top's registers. The top's tree is later balanced to the
# same arrivals.
if {![info exists ::clock_tree_built]} {
  foreach {pattern views level} [list \
      {u_bank*/clk} [expr {[info exists ::env(RRC_BANK_VIEWS)] ? $::env(RRC_BANK_VIEWS) : "build/rrc_bank/abstract"}] rrc_bank \
      {u_directory/clk} [expr {[info exists ::env(RRC_DIRECTORY_VIEWS)] ? $::env(RRC_DIRECTORY_VIEWS) : "build/rrc_directory/abstract"}] rrc_directory] {
    set file [open $views/${level}_SS.insertion]
    set insertion [string trim [read $file]]
    close $file
    set_clock_latency [expr {-$insertion}] [get_pins $pattern]
  }
}
