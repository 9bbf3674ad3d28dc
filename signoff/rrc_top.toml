include = "signoff/rrc_top.limits.toml"
design = "designs/rrc_top.json"
patience = 3

[files]
synth = "build/rrc_top/results/1_2_yosys.v"
odb = "build/rrc_top/eco/results/6_final.odb"
gds = "build/rrc_top/eco/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/rrc_top/func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/rrc_top/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rrc_top/shift.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Hardened partitions
[[macro]]
name = "rrc_bank"
lef = "build/rrc_bank/abstract/rrc_bank.lef"
gds = "build/rrc_bank/eco/results/6_final.gds"
lib = { slow = "build/rrc_bank/abstract/rrc_bank_SS.lib", fast = "build/rrc_bank/abstract/rrc_bank_FF.lib", typical = "build/rrc_bank/abstract/rrc_bank_TT.lib" }

[[macro]]
name = "rrc_directory"
lef = "build/rrc_directory/abstract/rrc_directory.lef"
gds = "build/rrc_directory/eco/results/6_final.gds"
lib = { slow = "build/rrc_directory/abstract/rrc_directory_SS.lib", fast = "build/rrc_directory/abstract/rrc_directory_FF.lib", typical = "build/rrc_directory/abstract/rrc_directory_TT.lib" }

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["wr*_tile*", "wr*_last", "apb_paddr*0*", "apb_paddr*1*"]
reason = "the write-port units count beats and tiles from wrN_length, so wrN_tile and wrN_last carry nothing they need; the registers are words, so apb_paddr[1:0] select no register"

# Resets and test
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["partition_stage"]
modes = ["func"]
reason = "partition_stage is the first stage of every partition's reset synchronizer, whose next stages lie inside the partitions and are checked there. Its five loads can resolve one cycle apart, so the top holds its ports until every partition's alive output is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous. rst_n enters the four-stage core synchronizer and apb_rst_n the three-stage APB synchronizer"

# APB to core-clock registers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.core_request", "u_register_block.acknowledge", "u_register_block.in_reset"]
reason = "the request and acknowledge of the four-phase handshake between the APB bridge and the core-clock registers, and the core-clock reset state that the bridge reads, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_control", "u_apb_bridge.core_wdata", "u_apb_bridge.core_write"]
reason = "the command of the handshake. The bridge holds it from before it raises core_request until the acknowledge returns, and the registers take it only in the cycle after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.rdata"]
to = ["u_apb_bridge.read_data"]
reason = "the read word. The registers hold it from the acknowledge until the request falls, and the bridge's read gate opens only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# Budgets of the ports that the specification leaves open: scan, test mode
# and resets in func mode, and every port in the test modes, whose 10 ns
# clocks leave 2 ns each way. scan_in of the core clock keeps the write
# ports' budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
