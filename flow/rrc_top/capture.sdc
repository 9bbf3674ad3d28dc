# rrc_top capture mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# Hold test mode on. scan_en is left free and timed as an input below,
# because it falls between the last shift edge and the capture edge and its
# tree of about 10,000 loads must settle in that cycle.
set_case_analysis 1 [get_ports test_mode]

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

# Port delays count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# clk: core ports, scan chains 0 to 3 and the core reset
# test_mode takes rst_n past the synchronizers, so the tester drives it on
# clk like any other input.
set core_inputs [get_ports {wr*_valid wr*_data* wr*_tag* wr*_tile* wr*_length* wr*_last
                            req*_valid req*_op* req*_tag* req*_slot* req*_tile* rsp*_ready
                            rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {wr*_ready req*_ready
                             rsp*_valid rsp*_kind* rsp*_data* rsp*_slot* rsp*_last rsp*_error
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# apb_clk: registers, scan chain 4 and the APB reset
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_rst_n scan_in[4]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[4]}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan enable, which reaches the flops of both clocks
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# Crossings between clk and apb_clk
# The crossings are those of the functional mode, each at a two-flop
# synchronizer or at a register held by the handshake, and they keep its
# bound. Hold is left out because a capture pulses clk and apb_clk in
# separate cycles, so no crossing captures in the cycle that launches it.
set crossing_bound 943
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
