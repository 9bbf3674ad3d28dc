# rrc_top flow constraints (ps, fF)

source flow/rrc_top/func.sdc

# Free scan_en so that repair buffers its tree of about 10,000 loads and the
# shift paths get hold repair. Shift runs at 10 ns, so the tree may take the
# whole core period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Give scan_en most of the shift period. It changes only between shift and
# capture, where both clocks run at 10 ns, and sign-off times it in capture
# mode. At the core period its tree of about 10,000 loads failed by up to
# 474 ps after the tree step and filled setup repair with its endpoints.
set_max_delay 9000 -from [get_ports scan_en]

# The partition pins take no clock latency while the clock is ideal. Their
# views carry a clock tree path, and OpenSTA already takes it out of every
# arc of a view until the clock is propagated.
