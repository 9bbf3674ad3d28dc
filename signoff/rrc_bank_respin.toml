include = "signoff/rrc_bank.limits.toml"
# The design file is written by eco/respin_config.py and points into the
# patched copy that make respin-bank builds
design = "build/respin/rrc_bank/rrc_bank.json"

[files]
synth = "build/respin/rrc_bank/synth/results/1_2_yosys.v"
odb = "build/respin/rrc_bank/results/6_final.odb"
gds = "build/respin/rrc_bank/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/rrc_bank/func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/rrc_bank/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rrc_bank/shift.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# SRAM of the directory, simulated in the top bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Benches of this level alone
[[extra_bench]]
top = "rrc_bank_tb"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x32.v", "build/respin/rrc_bank/src/tests/rrc_bank_tb.sv"]
plusargs = ["+test=basic", "+test=random", "+test=ecc", "+test=reset"]
timescale = "1ns/1ps"

# Reset and test
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous and enters the level's own three-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# Port budgets at the partition's edge, in every mode. The top registers
# every signal that crosses the slice, so each side keeps a share of the
# period counted from the mean clock arrival.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.595]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Metal-only: the respun layout keeps every cell, its place and the base
# layers of the signed-off bank. Partitions route to M5, so nothing may
# appear above it.
[frozen]
start = "build/rrc_bank/eco/results/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "outline", "pins", "pin_order", "ports"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the respin reconnects spare cells and routes only the changed nets"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
