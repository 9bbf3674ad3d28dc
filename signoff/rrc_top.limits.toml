# Hauerite-RRC top level: targets of the specification
kind = "block"
kit = "asap7"
cells = 32000                   # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.5               # the top's share of 2.5% per rail

[routing]
top_layer = "M7"                # the top's buses cross the partitions on M6 and M7

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Write ports, west
[[timing.port]]
name = "wr*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Request ports, east
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Response ports, east
[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB, north
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and read latency from the sustained workload
[[goal]]
figure = "bench_segments_per_cycle"
min = 3.95

[[goal]]
figure = "bench_read_latency_cycles"
max = 10

# Outline 2:1 around the partitions and 12 um channels, from the RTL freeze (462.24 x 231.12 um)
[[goal]]
figure = "die_area_um2"
max = 106833.0
