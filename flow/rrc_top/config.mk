# rrc_top

export PLATFORM = asap7
export DESIGN_NAME = rrc_top
export DESIGN_NICKNAME = rrc_top
export RRC_SETUP = flow/rrc_top/setup.tcl
export SDC_FILE = flow/rrc_top/flow.sdc

# Corner and Vt
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Partition views, slow corner for the flow. Synthesis needs none, since it
# takes the partitions' ports from the port list that top.mk writes.
RRC_BANK_VIEWS ?= build/rrc_bank/abstract
RRC_DIRECTORY_VIEWS ?= build/rrc_directory/abstract
RRC_PARTITION_PORTS ?= build/rrc_top/objects/partition_ports.v
ifneq ($(RRC_STAGE),synth)
export ADDITIONAL_LEFS = $(RRC_BANK_VIEWS)/rrc_bank.lef \
                         $(RRC_DIRECTORY_VIEWS)/rrc_directory.lef
export ADDITIONAL_LIBS = $(RRC_BANK_VIEWS)/rrc_bank_SS.lib \
                         $(RRC_DIRECTORY_VIEWS)/rrc_directory_SS.lib
export ADDITIONAL_GDS = build/rrc_bank/eco/results/6_final.gds \
                        build/rrc_directory/eco/results/6_final.gds

# Repair at the slow and fast corners, each with the partitions' own views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(RRC_BANK_VIEWS)/rrc_bank_FF.lib \
                        $(RRC_DIRECTORY_VIEWS)/rrc_directory_FF.lib
endif
export RRC_BANK_VIEWS RRC_DIRECTORY_VIEWS

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/common/rrc_pkg.sv \
                       $(filter-out rtl/common/rrc_pkg.sv rtl/common/rrc_sram_%,$(sort $(wildcard rtl/common/*.sv))) \
                       $(sort $(wildcard rtl/top/*.sv)) \
                       $(RRC_PARTITION_PORTS)
export SYNTH_BLACKBOXES = rrc_bank rrc_directory
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
export POST_FLOORPLAN_TCL = flow/rrc_top/floorplan.tcl
# floorplan.tcl places the partitions. The macro placer then finds them all
# fixed, and a zero halo keeps it from refusing the directory, which spans
# the core.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = flow/rrc_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.55
# Take smaller steps in global placement than the flow's 1.05. On the views
# of the partitions rebuilt on the mended RTL, the top-level region, which
# holds the unfenced read crossbar among the fixed partitions, stayed at
# 0.99 overflow for 170 iterations, fell to 0.60 at iteration 224 and then
# rose to 0.95 with 15% more wirelength in 40 iterations, and placement
# stopped (GPL-0307, which asks for a smaller step coefficient).
export MAX_PLACE_STEP_COEF = 1.03
# Timing-driven global placement stops on signal 11 in its first resizer
# iteration once the strip fences exist, so the top places by wirelength and
# routability, with the fences holding the port units at their pins.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = flow/rrc_top/crossbar_room.tcl
export POST_GLOBAL_PLACE_TCL = flow/rrc_top/stitch.tcl
export POST_RESIZE_TCL = flow/rrc_top/repair.tcl
export PRE_DETAIL_PLACE_TCL = flow/rrc_top/fences.tcl
# Repair drops wire buffers over the partitions, up to 54 um from the nearest
# free row in a bank and 46 um over the directory, where the channel beside
# it can be full, which is beyond the default reach of 500 sites (27 um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}
export POST_DETAIL_PLACE_TCL = flow/rrc_top/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The partitions' clock pins are taken off before the tree is built and
# driven afterwards by branches of their own from the clock port, timed so
# that each partition's registers meet the mean arrival of the top's. Left
# on the net, they join the clock gates on the tree builder's macro tree,
# and its latency balancing then puts the top's registers about 960 ps
# after the port at the slow corner.
# pre_clock.tcl builds a BUFx24 trunk to taps in the strips and channels
# and hands the tree builder only the taps and gated nets, without delay
# padding (it adds -clk_nets and -no_insertion_delay itself).
# The port budgets follow the built tree, so the shared clock step reads the
# constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_max_diameter 15
export PRE_CTS_TCL = flow/rrc_top/pre_clock.tcl
export POST_CTS_TCL = flow/rrc_top/clock.tcl
# Bound the setup repair after the tree to the worst tenth of its failing
# endpoints, with an iteration bound. Unbounded, it worked through 1,600
# iterations in 25 minutes on 6,435 endpoints, and bounded to the tenth
# alone through 1,000 in 14 minutes, without moving the worst slack, which
# is the wire of the read data from the far banks.
export CTS_SETUP_REPAIR_ARGS = -repair_tns 10 -max_iterations 300

# Routing
# Skip the flow's repair after global route. Its incremental route stops
# on a known router fault (GRT-0183, heap underflow in 3D maze routing) on a
# net that repair_design has just buffered, so grt_repair.tcl repairs on the
# global-route parasitics and then routes every net again from the start.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/common/grt_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/rrc_top/global_route.tcl
# The flow drops DETAIL_PLACEMENT_ARGS outside the placement stage, so the
# legalization after the repair at global route took the default reach and
# stopped on one wire buffer of repair_design (DPL-0036, wire16368) in the
# first trial build on routed partition views.
# flow/rrc_top/global_route.tcl hands the same reach on to that step under
# this name.
export RRC_GRT_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
# Over-fix slew and load by 20% in the design repair after global route, as
# the partitions do everywhere. The route of every net that follows the
# repair makes some buses longer than the repair saw them: without a margin
# the trial builds left 130 and 134 pins over the slew limit, at the bus
# repeaters' inputs and the write ports' bus drivers (run records
# rrc_top_fourth_pass and rrc_top_fifth_pass). The top's placement and tree
# keep the flow's defaults, so flow/rrc_top/global_route.tcl sets the
# margins for this stage alone.
export RRC_GRT_SLEW_MARGIN = 20
export RRC_GRT_CAP_MARGIN = 20
# Let the global route end after 15 extra iterations with a little overflow
# and leave that to the detailed router. Over the east bank column the
# router counts only half of M6 across, so it has never reached zero there,
# and iterations past 15 took 3 to 5 minutes each for a few dozen gcells.
# The route is resistance aware, so that long nets such as the clock's
# trunks into the east strip take the upper layers.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -resistance_aware
# Skip the antenna repair after global route. The platform has no diode
# cell (GRT-0246), so it changes nothing, and on a route that ends with
# overflow it drops the global routes, after which the step stops (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
# Repair setup and hold on the global-route parasitics, bounded as after the
# tree. The repairs at placement see Steiner trees, and the routed bus and
# read data nets ran up to three times longer on M6 and M7 than that, so the
# worst paths lost up to 400 ps between placement and global route. The
# repair's buffers over the partitions find legal sites in the channels
# within the placement reach set above. Design repair runs first, on the
# bus nets that the route made longer than their Steiner trees. On a route
# with overflow it ran for an hour without finishing (run record
# rrc_top_route). Without overflow the step took 49 minutes rather than 37
# and left 130 pins over the slew limit rather than 194 (run record
# rrc_top_fourth_pass).
export GRT_REPAIR_DESIGN = 1
export GRT_SETUP_REPAIR_ARGS = -repair_tns 10 -max_iterations 300
# Bound the hold repair after global route by its buffers. Unbounded, it
# met 1,247 hold misses, reached -0.92 ps on one endpoint after about 840
# iterations and then added a buffer an iteration there without moving it
# (926 buffers after 1,110 iterations, 2.5 s each). -max_iterations 500 did
# not stop its loop (600 iterations and 493 buffers after 25 minutes). A
# limit of 1% of the cells, about 1,100 buffers, has not been run yet.
export GRT_HOLD_REPAIR_ARGS = -max_buffer_percent 1
# Bound the ECO round's repairs on the routed top for the same reasons.
export ECO_REPAIR_DESIGN = 0
export ECO_SETUP_REPAIR_ARGS = -repair_tns 10 -max_iterations 300
export ECO_HOLD_REPAIR = 0
# The ECO round's route of the touched nets runs to the detailed route's own
# bound of 64 iterations (flow/rrc_top/eco.tcl), since the detailed route
# before it is no longer bounded and must end clean. It stopped after 6
# while the detailed route stopped after 8 (run record rrc_top_second_route).
export ECO_ROUTE_END_ITERATION = 64
# Skip the flow's own IR drop report in the final step. The platform's
# layer resistances stop at M7, so on the top's M8 and M9 mesh the report
# stops the step (PSM-0021, resistance map with invalid values). Sign-off
# analyses the grid and its IR drop.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
