# Hauerite-RRC partition flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES := 8
FLOW_LEVELS := bank directory

# Clock balance window of the ECO round, in ps from the mean arrival
ECO_CLOCK_WINDOW ?= 20

# Setup repair of the directory's ECO round leaves buffers in place, since
# removing one crashed repair_timing there (signal 11 in
# Resizer::stitchTrees under UnbufferMove)
ECO_SKIP_BUFFER_REMOVAL_bank := 0
ECO_SKIP_BUFFER_REMOVAL_directory := 1

# The touchup of the directory's ECO round also mends setup at registers,
# since its input paths into the queue heads and credit counts missed by up
# to 17.7 ps after both repair rounds
ECO_SETUP_MEND_bank := 0
ECO_SETUP_MEND_directory := 1

# The touchup of the directory's ECO round first gives the registers that
# miss hold on one net a shared delay cell, since its request inputs each
# reach four queue entries that all miss hold at FF
ECO_HOLD_SHARE_bank := 0
ECO_HOLD_SHARE_directory := 1

# The directory's ECO round ends with a second touchup on the touched-up
# database, extracted again, which mends the hold that the routed wires of
# the first took back: on the mended RTL the first touchup passed queue 0's
# head[12] at +2.5 ps on its estimate, and its extraction read -3.0 ps.
# The setup mending step that followed the touchup before the mends
# (flow/rrc_directory/mend.tcl, run record rrc_directory_mend) is left out:
# on the mended RTL it moved loads onto weak drivers whose wires it timed
# with their old parasitics, estimated -5.8 ps and routed to -40.6 ps,
# against -12.0 ps before it (run record rrc_port_faults).
# A third touchup then drives wires from 80 ps of slew rather than 100 ps,
# and an input port's wire from a buffer at its pin, and keeps the drive
# buffers that keep hold, since the second left core 2's count gate
# enables and port 3's credits[2] 11.7 ps short. A fourth delays the clock
# of the count gates whose enables still miss, where their registers allow,
# and a fifth mends the hold that the fourth's route took back.
define eco_mend_directory
cp build/rrc_directory/eco/results/5_route.odb build/rrc_directory/eco/results/5_3_touchup.odb
cp build/rrc_directory/eco/results/5_route.sdc build/rrc_directory/eco/results/5_3_touchup.sdc
$(directory_eco_run) RUN_LOG_NAME_STEM=5_4_eco_extract5 ECO_STEP=extract ECO_ODB=5_3_touchup ECO_SPEF=5_4_eco_touchup ECO_LABEL="after touchup"
$(directory_eco_run) RUN_LOG_NAME_STEM=5_4_eco_touchup2 ECO_STEP=touchup ECO_ODB=5_3_touchup ECO_SPEF=5_4_eco_touchup ECO_OUT=5_route
grep -q "^eco: touchup database written" build/rrc_directory/eco/logs/5_4_eco_touchup2.log
cp build/rrc_directory/eco/results/5_route.odb build/rrc_directory/eco/results/5_3_touchup2.odb
cp build/rrc_directory/eco/results/5_route.sdc build/rrc_directory/eco/results/5_3_touchup2.sdc
$(directory_eco_run) RUN_LOG_NAME_STEM=5_4_eco_extract6 ECO_STEP=extract ECO_ODB=5_3_touchup2 ECO_SPEF=5_4_eco_touchup2 ECO_LABEL="after second touchup"
$(directory_eco_run) RUN_LOG_NAME_STEM=5_4_eco_touchup3 ECO_STEP=touchup ECO_ODB=5_3_touchup2 ECO_SPEF=5_4_eco_touchup2 ECO_OUT=5_route ECO_DRIVE_SLEW=80 ECO_DRIVE_PORTS=1 ECO_DRIVE_KEEP=1
grep -q "^eco: touchup database written" build/rrc_directory/eco/logs/5_4_eco_touchup3.log
cp build/rrc_directory/eco/results/5_route.odb build/rrc_directory/eco/results/5_3_touchup3.odb
cp build/rrc_directory/eco/results/5_route.sdc build/rrc_directory/eco/results/5_3_touchup3.sdc
$(directory_eco_run) RUN_LOG_NAME_STEM=5_4_eco_extract7 ECO_STEP=extract ECO_ODB=5_3_touchup3 ECO_SPEF=5_4_eco_touchup3 ECO_LABEL="after third touchup"
$(directory_eco_run) RUN_LOG_NAME_STEM=5_4_eco_touchup4 ECO_STEP=touchup ECO_ODB=5_3_touchup3 ECO_SPEF=5_4_eco_touchup3 ECO_OUT=5_route ECO_GATE_DELAY=1
grep -q "^eco: touchup database written" build/rrc_directory/eco/logs/5_4_eco_touchup4.log
cp build/rrc_directory/eco/results/5_route.odb build/rrc_directory/eco/results/5_3_touchup4.odb
cp build/rrc_directory/eco/results/5_route.sdc build/rrc_directory/eco/results/5_3_touchup4.sdc
$(directory_eco_run) RUN_LOG_NAME_STEM=5_4_eco_extract8 ECO_STEP=extract ECO_ODB=5_3_touchup4 ECO_SPEF=5_4_eco_touchup4 ECO_LABEL="after fourth touchup"
$(directory_eco_run) RUN_LOG_NAME_STEM=5_4_eco_touchup5 ECO_STEP=touchup ECO_ODB=5_3_touchup4 ECO_SPEF=5_4_eco_touchup4 ECO_OUT=5_route ECO_GATE_DELAY=1
grep -q "^eco: touchup database written" build/rrc_directory/eco/logs/5_4_eco_touchup5.log
endef

# The platform sets DONT_USE_CELLS itself, so the full list goes on make's
# command line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.SECONDARY:

flow_name = rrc_$(1)
flow_dir = build/rrc_$(1)

# Run ORFS steps of a level into its build folder, or into another folder
# given as the second argument
flow_orfs = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/rrc_$(1)/config.mk \
  WORK_HOME=build/rrc_$(1) \
  RESULTS_DIR=$(or $(2),build/rrc_$(1))/results \
  LOG_DIR=$(or $(2),build/rrc_$(1))/logs \
  REPORTS_DIR=$(or $(2),build/rrc_$(1))/reports \
  OBJECTS_DIR=$(or $(2),build/rrc_$(1))/objects \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_openroad = openroad -no_splash -no_init -threads $(FLOW_CORES) -exit

# Print the common settings of a config.mk and those of one stage. A section
# starts at a comment line after a blank line.
FLOW_STAGES := Synthesis|Floorplan|Placement|Clock tree|Routing
flow_section = awk -v want='$(2)' 'BEGIN{blank=1} /^\# / && blank {sec=substr($$0,3)} {blank=($$0 ~ /^$$/)} \
  sec !~ /^($(FLOW_STAGES))$$/ || sec==want' $(1)

# Replace a key file only when its content changed
flow_update_key = if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

.PHONY: flow-force
flow-force:

define flow_level_rules
$(1)_config := flow/rrc_$(1)/config.mk
$(1)_rtl = $$(sort $$(wildcard rtl/common/*.sv rtl/$(1)/*.sv))

.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-report $(1)-picture
.PHONY: ci-$(1)-place $(1)-check-floorplan $(1)-check-floorplan-damaged
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-final $(1)-route-picture

# Synthesis
build/rrc_$(1)/synth.key: flow-force
	@mkdir -p $$(@D)
	@{ $$(call flow_section,$$($(1)_config),Synthesis); echo '$$(FLOW_DONT_USE)'; \
	   sha256sum $$($(1)_rtl) flow/rrc_$(1)/*.sdc; } > $$@.new
	@$$(flow_update_key)

build/rrc_$(1)/results/1_synth.odb: build/rrc_$(1)/synth.key
	@test -n "$$(wildcard rtl/$(1)/*.sv)" || { echo "rtl/$(1) holds no RTL"; exit 1; }
	rm -f build/rrc_$(1)/results/1_*
	$$(call flow_orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	set -o pipefail; LEVEL_DIR=build/rrc_$(1) $$(flow_openroad) flow/common/cells.tcl \
	  | tee build/rrc_$(1)/reports/cells_by_module.txt

$(1)-synth: build/rrc_$(1)/results/1_synth.odb

# Floorplan, macros, taps and power grid
build/rrc_$(1)/floorplan.key: build/rrc_$(1)/results/1_synth.odb flow-force
	@{ $$(call flow_section,$$($(1)_config),Floorplan); \
	   sha256sum build/rrc_$(1)/results/1_2_yosys.v flow/rrc_$(1)/*.sdc \
	   flow/rrc_$(1)/setup.tcl flow/rrc_$(1)/floorplan.tcl \
	   flow/rrc_$(1)/pdn.tcl flow/common/floorplan.tcl flow/common/scan.tcl; } > $$@.new
	@$$(flow_update_key)

build/rrc_$(1)/results/2_floorplan.odb: build/rrc_$(1)/floorplan.key
	$$(call flow_orfs,$(1)) do-floorplan

$(1)-floorplan: build/rrc_$(1)/results/2_floorplan.odb

# Global placement, spare cells and scan stitching
build/rrc_$(1)/place.key: build/rrc_$(1)/results/2_floorplan.odb flow-force
	@{ $$(call flow_section,$$($(1)_config),Placement); \
	   sha256sum build/rrc_$(1)/floorplan.key flow/rrc_$(1)/setup.tcl \
	   flow/common/stitch.tcl flow/common/scan.tcl flow/common/spares.tcl \
	   flow/common/connect.tcl; } > $$@.new
	@$$(flow_update_key)

build/rrc_$(1)/results/3_3_place_gp.odb: build/rrc_$(1)/place.key
	$$(call flow_orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(1)-global-place: build/rrc_$(1)/results/3_3_place_gp.odb

# Repair and detailed placement
build/rrc_$(1)/results/3_place.odb: build/rrc_$(1)/results/3_3_place_gp.odb
	$$(call flow_orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(1)-place: build/rrc_$(1)/results/3_place.odb

# Reports and picture of the placed level
$(1)-report: build/rrc_$(1)/results/3_place.odb
	set -o pipefail; LEVEL_DIR=build/rrc_$(1) STAGE=3_3_place_gp $$(flow_openroad) flow/common/report.tcl \
	  | tee build/rrc_$(1)/reports/global_place.txt
	set -o pipefail; LEVEL_DIR=build/rrc_$(1) STAGE=3_place $$(flow_openroad) flow/common/report.tcl \
	  | tee build/rrc_$(1)/reports/place.txt

# CI gate at global placement: constraints in every mode, macros, supplies
ci-$(1)-place: build/rrc_$(1)/results/3_3_place_gp.odb
	LEVEL_DIR=build/rrc_$(1) STAGE=3_3_place_gp $$(flow_openroad) flow/common/ci_checks.tcl
	@for mode in flow func capture shift; do \
	  LEVEL_DIR=build/rrc_$(1) STAGE=3_3_place_gp CHECK_SDC=flow/rrc_$(1)/$$$$mode.sdc \
	    $$(flow_openroad) flow/common/ci_checks.tcl || exit 1; \
	done

# Floorplan and scan targets of the placed level
$(1)-check-floorplan: build/rrc_$(1)/results/3_place.odb
	LEVEL=rrc_$(1) ODB=build/rrc_$(1)/results/3_place.odb $$(flow_openroad) scripts/check_floorplan.tcl

# The same check must fail on copies broken on purpose
$(1)-check-floorplan-damaged: build/rrc_$(1)/results/3_place.odb
	@for pair in macro_flip:macros pin_side:pins chain_cut:scan halo:keep-outs; do \
	  damage=$$$${pair%%:*}; check=$$$${pair#*:}; \
	  echo "check_floorplan on a copy with $$$$damage"; \
	  if LEVEL=rrc_$(1) ODB=build/rrc_$(1)/results/3_place.odb DAMAGE=$$$$damage \
	     $$(flow_openroad) scripts/check_floorplan.tcl > build/rrc_$(1)/reports/damaged_$$$$damage.txt 2>&1; then \
	    echo "check_floorplan passed a copy with $$$$damage"; exit 1; fi; \
	  grep -q "^FAIL $$$$check:" build/rrc_$(1)/reports/damaged_$$$$damage.txt || \
	    { echo "check_floorplan failed without naming $$$$check"; exit 1; }; \
	  grep "^FAIL" build/rrc_$(1)/reports/damaged_$$$$damage.txt; \
	done

# Clock tree
build/rrc_$(1)/results/4_cts.odb: build/rrc_$(1)/results/3_place.odb flow/common/clock.tcl
	$$(call flow_orfs,$(1)) do-4_1_cts do-4_cts

$(1)-cts: build/rrc_$(1)/results/4_cts.odb

# Global route, judged before detailed routing starts
build/rrc_$(1)/results/5_1_grt.odb: build/rrc_$(1)/results/4_cts.odb flow/common/global_route.tcl flow/common/grt_repair.tcl
	$$(call flow_orfs,$(1)) do-5_1_grt

$(1)-global-route: build/rrc_$(1)/results/5_1_grt.odb

# Detailed route and fill cells
build/rrc_$(1)/results/5_route.odb: build/rrc_$(1)/results/5_1_grt.odb
	$$(call flow_orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(1)-route: build/rrc_$(1)/results/5_route.odb

# ECO round on the routed database, in a folder of its own
# Two rounds move clock gates and leaves of the port registers on the
# extracted wires, a third moves each port register still late and alone on
# a tree buffer onto a nearby leaf, and two rounds repair timing, each
# routed and extracted again before the next. A last touchup mends the hold that repair leaves
# and routes again the nets that the router left in violation.
$(1)_eco_run = $$(call flow_orfs,$(1),build/rrc_$(1)/eco) run RUN_SCRIPT=flow/common/eco.tcl \
  ECO_SKIP_BUFFER_REMOVAL=$$(ECO_SKIP_BUFFER_REMOVAL_$(1)) ECO_SETUP_MEND=$$(ECO_SETUP_MEND_$(1)) \
  ECO_HOLD_SHARE=$$(ECO_HOLD_SHARE_$(1))

build/rrc_$(1)/eco/results/5_route.odb: build/rrc_$(1)/results/5_route.odb flow/common/eco.tcl flow/common/balance.tcl \
  $$(ECO_MEND_SCRIPT_$(1))
	mkdir -p build/rrc_$(1)/eco/results build/rrc_$(1)/eco/logs build/rrc_$(1)/eco/reports
	cp build/rrc_$(1)/results/5_route.odb build/rrc_$(1)/eco/results/5_3_base.odb
	cp build/rrc_$(1)/results/5_route.sdc build/rrc_$(1)/eco/results/5_3_base.sdc
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_STEP=extract ECO_ODB=5_3_base ECO_SPEF=5_4_eco_before ECO_LABEL="routed"
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_clock1 ECO_STEP=clock ECO_CLOCK_WINDOW=$$(ECO_CLOCK_WINDOW) \
	  ECO_ODB=5_3_base ECO_SPEF=5_4_eco_before ECO_OUT=5_3_clock1
	grep -q "^eco: clock database written" build/rrc_$(1)/eco/logs/5_4_eco_clock1.log
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_extract1 \
	  ECO_STEP=extract ECO_ODB=5_3_clock1 ECO_SPEF=5_4_eco_clock1 ECO_LABEL="after clock round 1"
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_clock2 ECO_STEP=clock ECO_CLOCK_WINDOW=$$(ECO_CLOCK_WINDOW) \
	  ECO_ODB=5_3_clock1 ECO_SPEF=5_4_eco_clock1 ECO_OUT=5_3_clock2
	grep -q "^eco: clock database written" build/rrc_$(1)/eco/logs/5_4_eco_clock2.log
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_extract2 \
	  ECO_STEP=extract ECO_ODB=5_3_clock2 ECO_SPEF=5_4_eco_clock2 ECO_LABEL="after clock round 2"
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_clock3 ECO_STEP=clock ECO_CLOCK_WINDOW=$$(ECO_CLOCK_WINDOW) \
	  ECO_CLOCK_REHOME=1 ECO_ODB=5_3_clock2 ECO_SPEF=5_4_eco_clock2 ECO_OUT=5_3_clock3
	grep -q "^eco: clock database written" build/rrc_$(1)/eco/logs/5_4_eco_clock3.log
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_extract2b \
	  ECO_STEP=extract ECO_ODB=5_3_clock3 ECO_SPEF=5_4_eco_clock3 ECO_LABEL="after clock round 3"
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_repair1 ECO_STEP=repair \
	  ECO_ODB=5_3_clock3 ECO_SPEF=5_4_eco_clock3 ECO_OUT=5_3_repair1
	grep -q "^eco: repair database written" build/rrc_$(1)/eco/logs/5_4_eco_repair1.log
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_extract3 \
	  ECO_STEP=extract ECO_ODB=5_3_repair1 ECO_SPEF=5_4_eco_repair1 ECO_LABEL="after repair round 1"
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_repair2 ECO_STEP=repair \
	  ECO_ODB=5_3_repair1 ECO_SPEF=5_4_eco_repair1 ECO_OUT=5_3_repair2
	grep -q "^eco: repair database written" build/rrc_$(1)/eco/logs/5_4_eco_repair2.log
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_extract4 \
	  ECO_STEP=extract ECO_ODB=5_3_repair2 ECO_SPEF=5_4_eco_repair2 ECO_LABEL="after repair round 2"
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_touchup ECO_STEP=touchup \
	  ECO_ODB=5_3_repair2 ECO_SPEF=5_4_eco_repair2 ECO_OUT=5_route
	grep -q "^eco: touchup database written" build/rrc_$(1)/eco/logs/5_4_eco_touchup.log
	$$(eco_mend_$(1))
	$$($(1)_eco_run) RUN_LOG_NAME_STEM=5_4_eco_check \
	  ECO_STEP=extract ECO_ODB=5_route ECO_SPEF=5_4_eco_after ECO_LABEL="after repair"
	grep -q "^eco: after repair" build/rrc_$(1)/eco/logs/5_4_eco_check.log

$(1)-eco: build/rrc_$(1)/eco/results/5_route.odb

# Metal fill, final reports and GDS of the repaired database
build/rrc_$(1)/eco/results/6_final.gds: build/rrc_$(1)/eco/results/5_route.odb
	$$(call flow_orfs,$(1),build/rrc_$(1)/eco) do-finish do-gds

$(1)-final: build/rrc_$(1)/eco/results/6_final.gds

$(1)-route-picture: build/rrc_$(1)/eco/results/6_final.gds
	$$(or $$(PYTHON_EXE),python3) flow/common/gds_picture.py $$< runs/rrc_$(1)_route.png

$(1)-picture: build/rrc_$(1)/results/3_place.odb
	LEVEL_DIR=build/rrc_$(1) PICTURE=runs/rrc_$(1)_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -gui -exit flow/common/picture.tcl
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))
