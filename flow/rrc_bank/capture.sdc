# rrc_bank capture mode (ps, fF)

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

# The SRAM views are typical only, so their arcs take 10% and their setup
# and hold checks grow by 10%
foreach sram {fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$sram]
}

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan enable from the top's tree
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Write bus from the write-port units
set write_bus [get_ports {wr0_* wr1_* wr2_* wr3_*}]
set_input_delay {*}$outside -max 600 $write_bus
set_input_delay {*}$outside -min 0 $write_bus

# Write credits to the write-port units
set_output_delay {*}$outside -max 595 [get_ports wr_credit*]
set_output_delay {*}$outside -min 0 [get_ports wr_credit*]

# Read command from the directory
set read_command [get_ports {rd_valid rd_addr* rd_port*}]
set_input_delay {*}$outside -max 600 $read_command
set_input_delay {*}$outside -min 0 $read_command

# Read data to the response ports
set read_data [get_ports {rdata*}]
set_output_delay {*}$outside -max 595 $read_data
set_output_delay {*}$outside -min 0 $read_data

# The directory arbitrates on write_due in the cycle it arrives, so the bank
# drives it straight from a register and leaves the channel 793 ps
set_output_delay {*}$outside -max 793 [get_ports write_due]
set_output_delay {*}$outside -min 0 [get_ports write_due]

# Error injection from the register block
set inject [get_ports {inject_valid inject_double}]
set_input_delay {*}$outside -max 600 $inject
set_input_delay {*}$outside -min 0 $inject
set_output_delay {*}$outside -max 595 [get_ports inject_taken]
set_output_delay {*}$outside -min 0 [get_ports inject_taken]

# Reset state to the top
set_output_delay {*}$outside -max 595 [get_ports alive]
set_output_delay {*}$outside -min 0 [get_ports alive]

# Test mode bypasses the synchronizer, so the tester drives the reset like data
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains, joined in series with the neighbours' chains
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 595 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
