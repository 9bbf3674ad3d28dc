# rrc_top functional mode (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# Hold scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold write_due low
# The banks tie write_due low until the respin raises it from their
# arbiters, so their views give the pin no arc and the directory's inputs
# would be left unconstrained.
set_case_analysis 0 [get_pins {u_bank0/write_due u_bank1/write_due u_bank2/write_due u_bank3/write_due}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# clk: write ports, west
set write_inputs [get_ports {wr*_valid wr*_data* wr*_tag* wr*_tile* wr*_length* wr*_last}]
set_input_delay {*}$core_outside -max 380 $write_inputs
set_input_delay {*}$core_outside -min 0 $write_inputs
set_output_delay {*}$core_outside -max 470 [get_ports wr*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wr*_ready]

# clk: request ports, east
set request_inputs [get_ports {req*_valid req*_op* req*_tag* req*_slot* req*_tile*}]
set_input_delay {*}$core_outside -max 420 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 470 [get_ports req*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req*_ready]

# clk: response ports, east
set response_outputs [get_ports {rsp*_valid rsp*_kind* rsp*_data* rsp*_slot* rsp*_last rsp*_error}]
set_output_delay {*}$core_outside -max 470 $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs
set_input_delay {*}$core_outside -max 420 [get_ports rsp*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rsp*_ready]

# apb_clk: registers, north
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings between clk and apb_clk
# Every path between the two clocks ends at a two-flop synchronizer or at a
# register whose data is held by the four-phase handshake until the
# synchronized request or acknowledge arrives two edges later. One clk period
# bounds the skew between the bits of each held word, and hold is not a
# concern because the clocks are asynchronous.
set crossing_bound 943
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Resets
# rst_n is asynchronous and meets only two first stages, that of the core
# reset synchronizer and the one that passes rst_n on to the partitions. The
# bound keeps the two within one clock of each other. The partitions' own
# synchronizers take rst_n from that flip-flop on an ordinary clk path.
set_max_delay -ignore_clock_latency 600 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is asynchronous. It meets the first stage of the APB reset
# synchronizer, and it forces apb_pready, apb_prdata and apb_pslverr low
# without a clock. OpenSTA counts the outputs' 5 ns budget into a bound that
# ends at an output, so one apb_clk period leaves the gating the other half.
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Scan
# scan_in is quiet while scan_en is 0. It keeps the write ports' budget so
# that its path into the first partition keeps setup and hold checks.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max 380 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[4]}]
