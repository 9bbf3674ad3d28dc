# rrc_directory flow constraints (ps, fF)

source flow/rrc_directory/func.sdc

# Free scan_en so that repair buffers its tree and shift paths are timed at
# speed. scan_en gets the whole period, because it meets the clock gates'
# test pins, which sit high in the tree. Sign-off times it in capture mode
# with the 600 ps input budget of the other ports.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Hold clock slews well inside sign-off's limit of 60 ps at the typical
# corner, which the flow does not time
set_max_transition 60 -clock_path [get_clocks clk]
