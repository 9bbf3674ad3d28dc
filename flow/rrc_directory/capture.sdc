# rrc_directory capture mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode on. scan_en is left free and timed as an input below, because
# it falls between the last shift edge and the capture edge and its tree
# must settle in that cycle.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is typical only, so its arcs take 10% and its setup and hold
# checks grow by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan enable from the top's tree
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Requests from the request ports
set requests [get_ports {req_valid* req_op* req_tag* req_slot* req_tile*}]
set_input_delay {*}$outside -max 600 $requests
set_input_delay {*}$outside -min 0 $requests
set_output_delay {*}$outside -max 595 [get_ports req_credit*]
set_output_delay {*}$outside -min 0 [get_ports req_credit*]

# Answers to the response ports
set answers [get_ports {rsp_valid* rsp_kind* rsp_slot* rsp_last* rsp_error*}]
set_output_delay {*}$outside -max 595 $answers
set_output_delay {*}$outside -min 0 $answers

# Credits returned by the response ports
set_input_delay {*}$outside -max 600 [get_ports rsp_credit*]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit*]

# Read commands to the banks
set commands [get_ports {rd_valid* rd_addr* rd_port*}]
set_output_delay {*}$outside -max 595 $commands
set_output_delay {*}$outside -min 0 $commands

# The bank arbitration reads write_due in the cycle it arrives, so each bank
# drives it straight from a register and the arbiter keeps 513 ps
set_input_delay {*}$outside -max 400 [get_ports write_due*]
set_input_delay {*}$outside -min 0 [get_ports write_due*]

# Messages from the write-port units
set messages [get_ports {page_req* row_open* row_tag* page_link* hdr_* row_stored*
                         cancel_drained* revoke_ack* revoke_kept*}]
set_input_delay {*}$outside -max 600 $messages
set_input_delay {*}$outside -min 0 $messages

# Messages to the write-port units
set replies [get_ports {page_grant* page_id* cancel[*] cancel_row* revoke[*]}]
set_output_delay {*}$outside -max 595 $replies
set_output_delay {*}$outside -min 0 $replies

# Status to the top
set_output_delay {*}$outside -max 595 [get_ports {page_wait alive}]
set_output_delay {*}$outside -min 0 [get_ports {page_wait alive}]

# Test mode bypasses the synchronizer, so the tester drives the reset like data
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains, joined in series with the neighbours' chains
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 595 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
