# rrc_directory partition

export PLATFORM = asap7
export DESIGN_NAME = rrc_directory
export DESIGN_NICKNAME = rrc_directory
export RRC_SETUP = flow/rrc_directory/setup.tcl

export SDC_FILE = flow/rrc_directory/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corner and Vt
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Repair at the slow and fast corners, SRAMs in both from their one view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/common/rrc_pkg.sv \
                       $(filter-out rtl/common/rrc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                       $(sort $(wildcard rtl/directory/*.sv))
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
# The core is sized for 54% from the placed area of cells, taps and macros
# (10,507 um2 / 0.54 = 19,456 um2, 216 um tall, so 90.07 um wide)
export DIE_AREA = 0 0 92.232 218.16
export CORE_AREA = 1.08 1.08 91.152 217.08
export POST_FLOORPLAN_TCL = flow/rrc_directory/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = flow/rrc_directory/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# Keep a fifth of the slew and load limits in hand, since the routed
# syndrome nets of the bank's decoders came out 12% over the slew limit
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/common/stitch.tcl
export POST_RESIZE_TCL = flow/rrc_directory/repair.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect.tcl
export SKIP_REPORT_METRICS = 0

# Clock tree
# The port budgets follow the built tree, so the flow's own repair after the
# tree is skipped and clock.tcl reads the constraints again before repairing.
export SKIP_CTS_REPAIR_TIMING = 1
# Balance the levels below the clock gates against the ungated leaves, since
# most registers sit behind a gate and the port registers must stay near the
# mean arrival that the port budgets count from. Leaf clusters are kept within
# 15 um, narrower than a 256x128 SRAM, because a leaf whose flops sat on both
# sides of one ran its wire round the macro and broke the clock slew limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_max_diameter 15
export POST_CTS_TCL = flow/common/clock.tcl

# Routing
# Skip the flow's repair after global route. Its incremental route stops
# on a known router fault (GRT-0183, heap underflow in 3D maze routing) on a
# net that repair_design has just buffered, so grt_repair.tcl repairs on the
# global-route parasitics and then routes every net again from the start.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/common/grt_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/common/global_route.tcl
# Bound the detailed route, which reaches one violation in its 16th
# iteration and keeps it to its 43rd: an M3 spacing between the power
# grid's VDD via stack and a hold buffer's wire into an OA222x2 pin beside it
# (run record rrc_stale_match). The route then writes its database with
# that violation for the ECO round. flow/common/route_again.tcl, which moved
# or mirrored the cell and routed its nets again, left 45 violations after
# one round and stays outside the build (make runs it at commit 39ae10c).
export DETAILED_ROUTE_END_ITERATION = 18
