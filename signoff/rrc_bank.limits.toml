# Hauerite-RRC bank slice partition: targets of the specification
kind = "block"
kit = "asap7"
cells = 36000                   # twice the estimate of 18,000 for one slice

[limits]
ir_drop_pct = 1.0               # the partition's share of 2.5% per rail

[routing]
top_layer = "M5"                # partitions route to M5
top_supply_layer = "M5"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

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

# Outline at 52% utilization, from the RTL freeze (144.072 x 107.46 um)
[[goal]]
figure = "die_area_um2"
max = 15482.0
