# Hauerite-RRC metal-only respin

RESPIN_DIR := build/respin
RESPIN_CORES := 4
RESPIN_BANK_ODB ?= build/rrc_bank/eco/results/6_final.odb
RESPIN_TOP_ODB ?= build/rrc_top/eco/results/6_final.odb
RESPIN_OPENROAD = openroad -no_splash -no_init -threads $(RESPIN_CORES) -exit
RESPIN_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: respin-bank respin-top respin-bank-damaged respin-bank-equiv respin-bank-frozen
.PHONY: respin-bank-signoff respin-bank-gds respin-bank-gds-damaged respin-bank-scan-shift

# Apply a level's patches to a copy of the RTL and benches: level, patches
define respin_source
	rm -rf $(RESPIN_DIR)/$(1)/src
	mkdir -p $(RESPIN_DIR)/$(1)/src
	cp -r rtl tests $(RESPIN_DIR)/$(1)/src/
	for patch in $(2); do patch -p1 --quiet -d $(RESPIN_DIR)/$(1)/src < $$patch || exit 1; done
endef

# Synthesize the patched RTL for the equivalence check, with the level's
# own file list moved into the copy: level, flow command, files
define respin_synth
	rm -rf $(RESPIN_DIR)/$(1)/synth
	$(2) WORK_HOME=$(RESPIN_DIR)/$(1)/synth NUM_CORES=$(RESPIN_CORES) \
	  VERILOG_FILES="$(addprefix $(RESPIN_DIR)/$(1)/src/,$(3))" do-yosys-canonicalize do-yosys
	test -s $(RESPIN_DIR)/$(1)/synth/results/1_2_yosys.v
endef

# Reconnect the spares of a level's final database, route the touched nets,
# and finish it with the flow's own fill, report, extraction and GDS steps:
# level, database, flow command
define respin_route
	rm -rf $(RESPIN_DIR)/$(1)/results $(RESPIN_DIR)/$(1)/logs $(RESPIN_DIR)/$(1)/reports $(RESPIN_DIR)/$(1)/objects
	mkdir -p $(RESPIN_DIR)/$(1)/results $(RESPIN_DIR)/$(1)/logs
	set -o pipefail; LEVEL=$(1) ODB=$(2) OUT=$(RESPIN_DIR)/$(1) ROUTE=1 RESPIN_LOG=$(RESPIN_DIR)/$(1)/logs/5_4_respin.log \
	  $(RESPIN_OPENROAD) eco/respin.tcl 2>&1 | tee $(RESPIN_DIR)/$(1)/logs/5_4_respin.log
	grep -q "^respin: routed database written" $(RESPIN_DIR)/$(1)/logs/5_4_respin.log
	cp $(basename $(2)).sdc $(RESPIN_DIR)/$(1)/results/5_route.sdc
	$(3) do-finish do-gds
endef

# Flow commands of each level, into the respin folder
respin_flow_bank = $(call flow_orfs,bank,$(RESPIN_DIR)/rrc_bank) WORK_HOME=$(RESPIN_DIR)/rrc_bank NUM_CORES=$(RESPIN_CORES)
respin_flow_top = $(subst $(TOP_DIR)/,$(RESPIN_DIR)/rrc_top/,$(top_orfs)) WORK_HOME=$(RESPIN_DIR)/rrc_top NUM_CORES=$(RESPIN_CORES)
RESPIN_BANK_VERILOG = rtl/common/rrc_pkg.sv $(filter-out rtl/common/rrc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/bank/*.sv))

# The write_due change on the signed-off bank slice
RESPIN_BANK_FINAL := $(RESPIN_DIR)/rrc_bank/results/6_final.gds

$(RESPIN_BANK_FINAL): $(RESPIN_BANK_ODB) eco/respin.tcl eco/arbiter_write_due.patch eco/arbiter_write_due_bench.patch
	$(call respin_source,rrc_bank,eco/arbiter_write_due.patch eco/arbiter_write_due_bench.patch)
	python3 eco/respin_config.py rrc_bank $(RESPIN_DIR)/rrc_bank/src $(RESPIN_DIR)/rrc_bank
	$(call respin_synth,rrc_bank,$(call flow_orfs,bank,$(RESPIN_DIR)/rrc_bank/synth),$(RESPIN_BANK_VERILOG))
	$(call respin_route,rrc_bank,$(RESPIN_BANK_ODB),$(respin_flow_bank))

respin-bank: $(RESPIN_BANK_FINAL)

# The ring-full change on the top, once its final database exists
respin-top:
	$(call respin_source,rrc_top,eco/ring_full.patch)
	python3 eco/respin_config.py rrc_top $(RESPIN_DIR)/rrc_top/src $(RESPIN_DIR)/rrc_top
	$(call respin_route,rrc_top,$(RESPIN_TOP_ODB),$(respin_flow_top))

# The fit must fail on a copy without the spares beside the arbiter, and
# the final check on a copy whose spare has moved
respin-bank-damaged:
	@mkdir -p $(RESPIN_DIR)/rrc_bank
	@for pair in anchor:fit move:frozen; do \
	  damage=$${pair%%:*}; check=$${pair#*:}; log=$(RESPIN_DIR)/rrc_bank/damaged-$$damage.log; \
	  echo "respin on rrc_bank with $$damage"; \
	  if LEVEL=rrc_bank ODB=$(RESPIN_BANK_ODB) OUT=$(RESPIN_DIR)/rrc_bank-$$damage DAMAGE=$$damage \
	    $(RESPIN_OPENROAD) eco/respin.tcl > $$log 2>&1; then \
	    echo "respin passed a bank with $$damage"; exit 1; fi; \
	  grep -q "^FAIL $$check:" $$log || { tail -5 $$log; echo "respin failed without naming $$check, see $$log"; exit 1; }; \
	  grep "^note:\|^FAIL" $$log; \
	done

# Compare the layers below M1 of the base and respun GDS
respin-bank-gds: $(RESPIN_BANK_FINAL)
	set -o pipefail; $(RESPIN_PYTHON) scripts/gds_base_layers.py $(basename $(RESPIN_BANK_ODB)).gds $< \
	  | tee $(RESPIN_DIR)/rrc_bank/gds_base_layers.txt

# The comparison must fail on a copy with one cell moved
respin-bank-gds-damaged: $(RESPIN_BANK_FINAL)
	@log=$(RESPIN_DIR)/rrc_bank/gds_base_layers-move.txt; \
	if DAMAGE=move $(RESPIN_PYTHON) scripts/gds_base_layers.py $(basename $(RESPIN_BANK_ODB)).gds $< > $$log 2>&1; then \
	  echo "gds_base_layers passed a copy with a moved cell"; exit 1; fi; \
	grep -q "^FAIL layer" $$log || { tail -5 $$log; echo "gds_base_layers failed without naming a layer, see $$log"; exit 1; }; \
	grep "^FAIL\|damaged\|layers differ\|GDS BASE" $$log

# Sign-off of the respun bank, whole or in parts
RESPIN_BANK_SIGNOFF = signoff run signoff/rrc_bank_respin.toml -j $(RESPIN_CORES)

respin-bank-signoff: $(RESPIN_BANK_FINAL)
	$(RESPIN_BANK_SIGNOFF) --out $(RESPIN_DIR)/signoff/rrc_bank_respin

respin-bank-equiv: $(RESPIN_BANK_FINAL)
	$(RESPIN_BANK_SIGNOFF) --only rtl,equiv --out $(RESPIN_DIR)/signoff-equiv

respin-bank-frozen: $(RESPIN_BANK_FINAL)
	$(RESPIN_BANK_SIGNOFF) --only frozen --out $(RESPIN_DIR)/signoff-frozen

# Shift a pattern through every scan chain of the respun bank
respin-bank-scan-shift: $(RESPIN_BANK_FINAL)
	$(MAKE) --no-print-directory scan-shift LEVEL=rrc_bank ODB=$(RESPIN_DIR)/rrc_bank/results/6_final.odb
