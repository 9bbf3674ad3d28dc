# Hauerite-RRC directory partition: targets of the specification
kind = "block"
kit = "asap7"
cells = 40000                   # twice the estimate of 20,000

[limits]
ir_drop_pct = 1.0               # the partition's share of 2.5% per rail

[routing]
top_layer = "M5"                # partitions route to M5
top_supply_layer = "M5"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram7_64x256 = 2.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 54% utilization, from the RTL freeze (92.232 x 218.16 um)
[[goal]]
figure = "die_area_um2"
max = 20121.4
