# Hauerite-RRC build
SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := rrc_bank rrc_directory rrc_top
JOBS ?= 4

-include flow/flow.mk
-include flow/rrc_top/top.mk
-include eco/eco.mk
-include flow/handoff.mk
-include eco/respin_bench.mk

.PHONY: help check ci model signoff bench

help:
	@echo "make check     CI checks (what .ci/run calls)"
	@echo "make model     protocol models in Murphi (outside CI)"
	@echo "make signoff   every level to GDS and a full sign-off run (hours)"

# Run the CI checks
check ci:
	bash scripts/ci_checks.sh

# Every level to GDS, a full sign-off run of each, and the project's own
# checks on the final databases, outside CI. Every step runs, and the target
# fails if any of them failed.

signoff:
	$(MAKE) bank-final directory-final top-final
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || status=1; \
	done; \
	for level in $(LEVELS); do \
	  $(MAKE) scan-shift check-spares check-vt LEVEL=$$level ODB=build/$$level/eco/results/6_final.odb || status=1; \
	done; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) check-channels ODB=build/rrc_top/eco/results/6_final.odb || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	$(MAKE) respin-bank-signoff respin-bank-gds respin-bank-scan-shift || status=1; \
	$(MAKE) respin-bench-all || status=1; \
	$(MAKE) handoff-base || status=1; \
	exit $$status

# Run the protocol models
model:
	$(MAKE) -C model model

# Run the benches of every level through sign-off
bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-bench/$$level || exit 1; done

# Scan shift and reset checks of the project's own

LEVEL ?= rrc_bank
ODB ?= build/$(LEVEL)/results/3_place.odb
SIM ?= icarus
FRONTEND ?= slang

.PHONY: scan-shift scan-shift-damaged reset-xcheck reset-xcheck-damaged units-bench
.PHONY: check-spares check-spares-damaged

# Shift a pattern through every scan chain of a placed level
scan-shift:
	SIM=$(SIM) bash scripts/scan_shift.sh $(LEVEL) $(ODB)

# The shift check must fail on a chain with a bypassed flop and on a wrong length
scan-shift-damaged:
	@for setting in DAMAGE=bypass LENGTH_OFFSET=1; do \
	  log=build/scan_shift/$(LEVEL)-damaged-$${setting%%=*}.txt; mkdir -p build/scan_shift; \
	  echo "scan_shift on $(LEVEL) with $$setting"; \
	  if env $$setting SIM=$(SIM) bash scripts/scan_shift.sh $(LEVEL) $(ODB) > $$log 2>&1; then \
	    echo "scan_shift passed with $$setting"; exit 1; fi; \
	  grep -q "^FAIL chain" $$log || { echo "scan_shift failed without naming a chain, see $$log"; exit 1; }; \
	  grep "^FAIL chain" $$log; \
	done

# Check the spare cells of a placed or routed level
SPARES_OPENROAD = openroad -no_splash -no_init -threads 1 -exit
SPARES_LOG = build/check_spares/$(LEVEL)-$(basename $(notdir $(ODB)))

check-spares:
	LEVEL=$(LEVEL) ODB=$(ODB) $(SPARES_OPENROAD) scripts/check_spares.tcl

# The spare check must fail on copies broken on purpose. A level without
# anchors has no anchor spares to remove.
check-spares-damaged:
	@mkdir -p build/check_spares
	@for pair in remove_square:squares gated:flops anchor:anchors touch:dont_touch untie:ties share:share; do \
	  damage=$${pair%%:*}; check=$${pair#*:}; log=$(SPARES_LOG)-$$damage.txt; \
	  if [ $$damage = anchor ] && grep -q '^ *variable spare_anchors {}' flow/$(LEVEL)/setup.tcl; then \
	    echo "check_spares: $(LEVEL) plans no anchor, anchor damage left out"; continue; fi; \
	  echo "check_spares on a copy with $$damage"; \
	  if LEVEL=$(LEVEL) ODB=$(ODB) DAMAGE=$$damage $(SPARES_OPENROAD) scripts/check_spares.tcl > $$log 2>&1; then \
	    echo "check_spares passed a copy with $$damage"; exit 1; fi; \
	  grep -q "^FAIL $$check:" $$log || { echo "check_spares failed without naming $$check, see $$log"; exit 1; }; \
	  grep "^FAIL" $$log; \
	done

.PHONY: flat-timing flat-timing-damaged check-vt check-vt-damaged check-channels check-channels-damaged

# Time the routed hierarchy flat, one corner a session. LEVEL=rrc_bank or
# rrc_directory times a partition alone.
FLAT_STA = sta -no_init -no_splash -threads 2 -exit
FLAT_LOG = build/flat_timing/$(LEVEL)

flat-timing flat-timing-damaged: LEVEL = rrc_top

flat-timing:
	@mkdir -p build/flat_timing
	@status=0; for corner in slow fast; do \
	  echo "flat_timing on $(LEVEL) at the $$corner corner, see $(FLAT_LOG)-$$corner.txt"; \
	  LEVEL=$(LEVEL) CORNER=$$corner $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_LOG)-$$corner.txt 2>&1 || status=1; \
	  grep "^PASS\|^FAIL\|^summary" $(FLAT_LOG)-$$corner.txt; \
	done; exit $$status

# The flat timing must fail on a missing netlist, on a SPEF cut short and
# on a SPEF of the wrong level
flat-timing-damaged:
	@mkdir -p build/flat_timing
	@for pair in missing:files short_spef:annotation wrong_spef:spef; do \
	  damage=$${pair%%:*}; check=$${pair#*:}; log=$(FLAT_LOG)-damaged-$$damage.txt; \
	  echo "flat_timing on $(LEVEL) with $$damage"; \
	  if LEVEL=$(LEVEL) CORNER=slow DAMAGE=$$damage $(FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1; then \
	    echo "flat_timing passed with $$damage"; exit 1; fi; \
	  grep -q "^FAIL $$check:" $$log || { echo "flat_timing failed without naming $$check, see $$log"; exit 1; }; \
	  grep "^FAIL" $$log; \
	done

# Check the SLVT share of a placed or routed level
CHECK_OPENROAD = openroad -no_splash -no_init -threads 1 -exit

check-vt:
	LEVEL=$(LEVEL) ODB=$(ODB) $(CHECK_OPENROAD) scripts/check_vt.tcl

# The SLVT check must fail on a copy with cells swapped to SLVT
check-vt-damaged:
	@mkdir -p build/check_vt
	@log=build/check_vt/$(LEVEL)-$(basename $(notdir $(ODB)))-slvt.txt; \
	if LEVEL=$(LEVEL) ODB=$(ODB) DAMAGE=slvt $(CHECK_OPENROAD) scripts/check_vt.tcl > $$log 2>&1; then \
	  echo "check_vt passed a copy with cells swapped to SLVT"; exit 1; fi; \
	grep -q "^FAIL slvt:" $$log || { echo "check_vt failed without naming slvt, see $$log"; exit 1; }; \
	grep "^FAIL" $$log

# Check the channels between the partitions of the placed top
check-channels check-channels-damaged: LEVEL = rrc_top

check-channels:
	ODB=$(ODB) $(CHECK_OPENROAD) scripts/check_channels.tcl

# The channel check must fail on a copy with the directory moved east
check-channels-damaged:
	@mkdir -p build/check_channels
	@log=build/check_channels/$(basename $(notdir $(ODB)))-widen.txt; \
	if ODB=$(ODB) DAMAGE=widen $(CHECK_OPENROAD) scripts/check_channels.tcl > $$log 2>&1; then \
	  echo "check_channels passed a copy with a widened channel"; exit 1; fi; \
	grep -q "^FAIL channels:" $$log || { echo "check_channels failed without naming channels, see $$log"; exit 1; }; \
	grep "^FAIL" $$log

# Check that no control output of rrc_top is unknown after reset
reset-xcheck:
	FRONTEND=$(FRONTEND) bash scripts/reset_xcheck.sh

# The reset check must fail when head_valid is left out of reset
reset-xcheck-damaged:
	@mkdir -p build/reset_xcheck
	@if FRONTEND=$(FRONTEND) DAMAGE=unreset bash scripts/reset_xcheck.sh > build/reset_xcheck/damaged.txt 2>&1; then \
	  echo "reset_xcheck passed with head_valid unreset"; exit 1; fi
	@grep -q "unknown control outputs after reset" build/reset_xcheck/damaged.txt || \
	  { tail -5 build/reset_xcheck/damaged.txt; echo "reset_xcheck failed for another reason"; exit 1; }
	@grep "cycles checked" build/reset_xcheck/damaged.txt

# Bench of the top's port units, APB bridge and registers on their own
TOP_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rrc_top.json"))["files"]))')

units-bench:
	@mkdir -p build/units
	verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --top-module rrc_top_units_tb \
	  -Mdir build/units/obj $(TOP_FILES) tb/models/*.v scripts/models/asap7_icg.v tests/rrc_top_units_tb.sv \
	  > build/units/build.log
	set -o pipefail; build/units/obj/Vrrc_top_units_tb | tee build/units/run.log
	grep -q '^PASS rrc_top_units_tb' build/units/run.log
