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
endif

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
# Timing-driven global placement stops on signal 11 in its first resizer
# iteration once the strip fences exist, so the top places by wirelength and
# routability, with the fences holding the port units at their pins.
export GPL_TIMING_DRIVEN = 0
export POST_RESIZE_TCL = flow/rrc_top/repair.tcl
export PRE_DETAIL_PLACE_TCL = flow/rrc_top/fences.tcl
# Repair drops wire buffers over the partitions, up to 54 um from the nearest
# free row in a bank and 46 um over the directory, where the channel beside
# it can be full, which is beyond the default reach of 500 sites (27 um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}
export POST_DETAIL_PLACE_TCL = flow/common/connect.tcl
export SKIP_REPORT_METRICS = 1
