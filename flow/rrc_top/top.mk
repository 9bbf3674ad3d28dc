# Hauerite-RRC top flow

TOP_DIR := build/rrc_top
TOP_CONFIG := flow/rrc_top/config.mk
TOP_CORES := 8
# The detailed route runs with 8 threads, so that it fits beside a
# partition's route in the machine's memory (about 20 GB each)
TOP_ROUTE_CORES := 8
TOP_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
TOP_TECH_LEF := $(TOP_FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The platform sets DONT_USE_CELLS itself, so the list goes on make's
# command line. DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Partition views; point these elsewhere to try other views
TOP_BANK_VIEWS ?= build/rrc_bank/abstract
TOP_DIRECTORY_VIEWS ?= build/rrc_directory/abstract
TOP_LEFS := $(TOP_BANK_VIEWS)/rrc_bank.lef $(TOP_DIRECTORY_VIEWS)/rrc_directory.lef
TOP_LIBS := $(foreach corner,SS FF,$(TOP_BANK_VIEWS)/rrc_bank_$(corner).lib $(TOP_DIRECTORY_VIEWS)/rrc_directory_$(corner).lib)

# Run ORFS steps of the top
top_orfs = $(MAKE) --no-print-directory --file=$(TOP_FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_DIR) \
  RESULTS_DIR=$(TOP_DIR)/results \
  LOG_DIR=$(TOP_DIR)/logs \
  REPORTS_DIR=$(TOP_DIR)/reports \
  OBJECTS_DIR=$(TOP_DIR)/objects \
  NUM_CORES=$(TOP_CORES) \
  RRC_BANK_VIEWS=$(TOP_BANK_VIEWS) \
  RRC_DIRECTORY_VIEWS=$(TOP_DIRECTORY_VIEWS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

top_openroad = openroad -no_splash -no_init -threads $(TOP_CORES) -exit
top_outline = "$$(sed -n 's/^$(1)=//p' $(TOP_DIR)/outline.txt)"

# Print the common settings of the config and those of one stage
TOP_STAGES := Synthesis|Floorplan|Placement|Clock tree|Routing
top_section = awk -v want='$(1)' 'BEGIN{blank=1} /^\# / && blank {sec=substr($$0,3)} {blank=($$0 ~ /^$$/)} \
  sec !~ /^($(TOP_STAGES))$$/ || sec==want' $(TOP_CONFIG)

# Replace a key file only when its content changed
top_update_key = if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_FLOORPLAN_SCRIPTS = $(addprefix flow/rrc_top/,setup.tcl outline.tcl floorplan.tcl pdn.tcl) \
  $(wildcard flow/common/floorplan.tcl flow/common/scan.tcl)
TOP_PLACE_SCRIPTS = flow/rrc_top/crossbar_room.tcl flow/rrc_top/stitch.tcl flow/rrc_top/fences.tcl flow/rrc_top/repair.tcl flow/rrc_top/bus_repeaters.tcl \
  flow/rrc_top/place_repair.tcl \
  $(wildcard flow/common/connect.tcl flow/common/spares.tcl)

.PHONY: top-force top-views top-synth top-floorplan top-place top-report top-picture

top-force:

# Partition views from each routed partition, one corner a session, each
# with scan_en's arcs from a capture-mode model of the same corner. The
# views follow a key of the routed database rather than the database itself,
# so that the top never starts a partition's own flow.
define top_view_rules
build/rrc_$(1)/abstract/routed.key: top-force
	@mkdir -p $$(@D)
	@sha256sum build/rrc_$(1)/eco/results/6_final.odb build/rrc_$(1)/eco/results/6_final.spef > $$@.new
	@$$(top_update_key)

build/rrc_$(1)/abstract/rrc_$(1).lef: build/rrc_$(1)/abstract/routed.key flow/rrc_top/abstract.tcl
	LEVEL=rrc_$(1) VIEW=lef $$(top_openroad) flow/rrc_top/abstract.tcl

build/rrc_$(1)/abstract/rrc_$(1)_%.lib: build/rrc_$(1)/abstract/routed.key flow/rrc_top/abstract.tcl
	LEVEL=rrc_$(1) VIEW=$$* SDC_MODE=capture $$(top_openroad) flow/rrc_top/abstract.tcl
	LEVEL=rrc_$(1) VIEW=$$* $$(top_openroad) flow/rrc_top/abstract.tcl

top-views: $(foreach corner,SS TT FF,build/rrc_$(1)/abstract/rrc_$(1)_$(corner).lib) build/rrc_$(1)/abstract/rrc_$(1).lef
endef

$(eval $(call top_view_rules,bank))
$(eval $(call top_view_rules,directory))

# Port lists of the partitions, so that synthesis sees them as plain black
# boxes without their inner parameters
TOP_PORT_LIBS := $(addprefix $(TOP_FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fakeram_256x128.lib fakeram7_256x32.lib fakeram7_64x256.lib)

$(TOP_DIR)/objects/partition_ports.v: $(sort $(wildcard rtl/common/*.sv rtl/bank/*.sv rtl/directory/*.sv))
	@mkdir -p $(@D)
	yosys -q -l $(TOP_DIR)/objects/partition_ports.log -p "read_liberty -lib $(TOP_PORT_LIBS); \
	  read_slang --top rrc_bank --top rrc_directory --compat=vcs --ignore-assertions $^; \
	  blackbox rrc_bank rrc_directory; select =rrc_bank =rrc_directory; \
	  write_verilog -selected -blackboxes -noattr $@"

# Synthesis of the top's own logic, partitions as black boxes
$(TOP_DIR)/synth.key: $(TOP_DIR)/objects/partition_ports.v top-force
	@{ $(call top_section,Synthesis); echo '$(TOP_DONT_USE)'; \
	   sha256sum $(TOP_RTL) $(TOP_DIR)/objects/partition_ports.v flow/rrc_top/func.sdc flow/rrc_top/flow.sdc; } > $@.new
	@$(top_update_key)

$(TOP_DIR)/results/1_2_yosys.v: $(TOP_DIR)/synth.key
	rm -f $(TOP_DIR)/results/1_*
	$(top_orfs) RRC_STAGE=synth RRC_PARTITION_PORTS=$(TOP_DIR)/objects/partition_ports.v \
	  do-yosys-canonicalize do-yosys

top-synth: $(TOP_DIR)/results/1_2_yosys.v

# Outline, partitions, pins, taps and power grid
$(TOP_DIR)/floorplan.key: $(TOP_DIR)/results/1_2_yosys.v $(TOP_LEFS) $(TOP_LIBS) top-force
	@{ $(call top_section,Floorplan); sha256sum $(TOP_DIR)/results/1_2_yosys.v $(TOP_LEFS) $(TOP_LIBS) \
	   $(TOP_FLOORPLAN_SCRIPTS) flow/rrc_top/func.sdc flow/rrc_top/flow.sdc; } > $@.new
	@$(top_update_key)

$(TOP_DIR)/results/2_floorplan.odb: $(TOP_DIR)/floorplan.key
	rm -f $(TOP_DIR)/results/1_synth.* $(TOP_DIR)/results/2_* $(TOP_DIR)/results/3_*
	TECH_LEF=$(TOP_TECH_LEF) PARTITION_LEFS='$(TOP_LEFS)' OUTLINE_FILE=$(TOP_DIR)/outline.txt \
	  $(top_openroad) flow/rrc_top/outline.tcl
	$(top_orfs) do-1_synth
	set -o pipefail; LEVEL_DIR=$(TOP_DIR) $(top_openroad) flow/common/cells.tcl \
	  | tee $(TOP_DIR)/reports/cells_by_module.txt
	$(top_orfs) DIE_AREA=$(call top_outline,DIE_AREA) CORE_AREA=$(call top_outline,CORE_AREA) do-floorplan

top-floorplan: $(TOP_DIR)/results/2_floorplan.odb

# Global placement, repair and legalization
$(TOP_DIR)/place.key: $(TOP_DIR)/results/2_floorplan.odb top-force
	@{ $(call top_section,Placement); sha256sum $(TOP_DIR)/floorplan.key $(TOP_PLACE_SCRIPTS); } > $@.new
	@$(top_update_key)

$(TOP_DIR)/results/3_place.odb: $(TOP_DIR)/place.key
	rm -f $(TOP_DIR)/results/3_*
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing, congestion and M6 use of the placed top. Its trial global route
# legalizes its repair with the placement's reach, as the flow's own does.
TOP_GRT_PLACEMENT_ARGS := $(shell sed -n 's/^export DETAIL_PLACEMENT_ARGS = //p' $(TOP_CONFIG))

$(TOP_DIR)/reports/place.txt: $(TOP_DIR)/results/3_place.odb flow/rrc_top/report.tcl \
  flow/rrc_top/global_route.tcl flow/common/global_route.tcl
	set -o pipefail; LEVEL_DIR=$(TOP_DIR) STAGE=3_place PARTITION_LIBS='$(filter %_SS.lib,$(TOP_LIBS))' \
	  RRC_GRT_PLACEMENT_ARGS='$(TOP_GRT_PLACEMENT_ARGS)' $(top_openroad) flow/rrc_top/report.tcl | tee $@.log
	mv $@.log $@

top-place: $(TOP_DIR)/reports/place.txt

# Cell fill and pin density of the top by window, at placement unless
# STAGE names another database
TOP_DENSITY_STAGE = $(or $(STAGE),3_place)

.PHONY: top-density
top-density:
	set -o pipefail; DENSITY_ODB=$(TOP_DIR)/results/$(TOP_DENSITY_STAGE).odb \
	  openroad -no_splash -no_init -threads 1 -exit flow/rrc_top/density.tcl \
	  | tee $(TOP_DIR)/reports/density_$(TOP_DENSITY_STAGE).txt

# Picture of the placed top
top-picture: $(TOP_DIR)/results/3_place.odb
	LEVEL_DIR=$(TOP_DIR) PICTURE=runs/rrc_top_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -gui -exit flow/common/picture.tcl

.PHONY: top-cts top-global-route top-route top-eco top-final top-route-picture

# Clock tree, balanced against the partitions' insertion delay
$(TOP_DIR)/results/4_cts.odb: $(TOP_DIR)/results/3_place.odb flow/common/clock.tcl \
  $(addprefix flow/rrc_top/,unfence.tcl pre_clock.tcl partition_clock.tcl gates.tcl clock.tcl)
	$(top_orfs) do-4_1_cts do-4_cts

top-cts: $(TOP_DIR)/results/4_cts.odb

# Global route, judged before detailed routing starts
$(TOP_DIR)/results/5_1_grt.odb: $(TOP_DIR)/results/4_cts.odb flow/common/global_route.tcl \
  flow/rrc_top/global_route.tcl flow/common/grt_repair.tcl
	$(top_orfs) do-5_1_grt

top-global-route: $(TOP_DIR)/results/5_1_grt.odb

# Detailed route and fill cells
$(TOP_DIR)/results/5_route.odb: $(TOP_DIR)/results/5_1_grt.odb
	$(top_orfs) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_DIR)/results/5_route.odb

# ECO round on the routed top, in a folder of its own: one repair round on
# the extracted wires, then the partitions' touchup, which drives each pin
# still over the slew limit from a strong buffer beside its driver and
# routes again the nets that the last route left in violation. The repair's
# design repair cannot see wire slew on extracted parasitics (EST-0027), and
# the trial global route of the fourth pass left 130 pins over the limit at
# the bus repeaters' inputs (run record rrc_top_fourth_pass).
TOP_ECO_DIR := $(TOP_DIR)/eco
top_eco_orfs = $(subst $(TOP_DIR)/results,$(TOP_ECO_DIR)/results,$(subst $(TOP_DIR)/logs,$(TOP_ECO_DIR)/logs,$(subst \
  $(TOP_DIR)/reports,$(TOP_ECO_DIR)/reports,$(subst $(TOP_DIR)/objects,$(TOP_ECO_DIR)/objects,$(top_orfs)))))

$(TOP_ECO_DIR)/results/5_route.odb: $(TOP_DIR)/results/5_route.odb flow/rrc_top/eco.tcl flow/common/eco.tcl \
  flow/common/balance.tcl
	mkdir -p $(TOP_ECO_DIR)/results $(TOP_ECO_DIR)/logs $(TOP_ECO_DIR)/reports
	cp $(TOP_DIR)/results/5_route.odb $(TOP_ECO_DIR)/results/5_3_base.odb
	cp $(TOP_DIR)/results/5_route.sdc $(TOP_ECO_DIR)/results/5_3_base.sdc
	$(top_eco_orfs) run RUN_SCRIPT=flow/rrc_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_STEP=extract ECO_ODB=5_3_base ECO_SPEF=5_4_eco_before ECO_LABEL="routed"
	$(top_eco_orfs) run RUN_SCRIPT=flow/rrc_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_STEP=repair \
	  ECO_ODB=5_3_base ECO_SPEF=5_4_eco_before ECO_OUT=5_3_repair1
	grep -q "^eco: repair database written" $(TOP_ECO_DIR)/logs/5_4_eco.log
	$(top_eco_orfs) run RUN_SCRIPT=flow/rrc_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract1 \
	  ECO_STEP=extract ECO_ODB=5_3_repair1 ECO_SPEF=5_4_eco_repair1 ECO_LABEL="after repair"
	$(top_eco_orfs) run RUN_SCRIPT=flow/rrc_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_touchup ECO_STEP=touchup \
	  ECO_ODB=5_3_repair1 ECO_SPEF=5_4_eco_repair1 ECO_OUT=5_route
	grep -q "^eco: touchup database written" $(TOP_ECO_DIR)/logs/5_4_eco_touchup.log
	$(top_eco_orfs) run RUN_SCRIPT=flow/rrc_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_check \
	  ECO_STEP=extract ECO_ODB=5_route ECO_SPEF=5_4_eco_after ECO_LABEL="after touchup"
	grep -q "^eco: after touchup" $(TOP_ECO_DIR)/logs/5_4_eco_check.log

top-eco: $(TOP_ECO_DIR)/results/5_route.odb

# Final reports and GDS with the partitions merged in
$(TOP_ECO_DIR)/results/6_final.gds: $(TOP_ECO_DIR)/results/5_route.odb
	$(top_eco_orfs) do-finish do-gds

top-final: $(TOP_ECO_DIR)/results/6_final.gds

# Picture of the top's GDS with the partitions merged in
top-route-picture: $(TOP_ECO_DIR)/results/6_final.gds
	$(or $(PYTHON_EXE),python3) flow/common/gds_picture.py $< runs/rrc_top_route.png
