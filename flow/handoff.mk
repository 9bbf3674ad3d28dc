# Hauerite-RRC hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_REVISIONS := base respin
HANDOFF_LEVELS := rrc_bank rrc_directory rrc_top
HANDOFF_PARTITIONS := rrc_bank rrc_directory
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func capture shift
HANDOFF_THREADS ?= 2
HANDOFF_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
HANDOFF_RCX_RULES := $(HANDOFF_FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Final database of each revision and level. The GDS, netlist and SPEF are
# taken beside it, with the same name.
HANDOFF_DB_base_rrc_bank ?= build/rrc_bank/eco/results/6_final.odb
HANDOFF_DB_base_rrc_directory ?= build/rrc_directory/eco/results/6_final.odb
HANDOFF_DB_base_rrc_top ?= build/rrc_top/eco/results/6_final.odb
HANDOFF_DB_respin_rrc_bank ?= build/respin/rrc_bank/6_final.odb
HANDOFF_DB_respin_rrc_directory ?= build/respin/rrc_directory/6_final.odb
HANDOFF_DB_respin_rrc_top ?= build/respin/rrc_top/6_final.odb

# Patches of each revision
HANDOFF_PATCHES_base :=
HANDOFF_PATCHES_respin := eco/arbiter_write_due.patch eco/ring_full.patch

handoff_openroad = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
handoff_update_key = if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

.PHONY: handoff handoff-force handoff-databases handoff-pin-tables handoff-damaged
.PHONY: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

handoff-force:

# Keys and logs stay beside the views, out of the hand-off itself
handoff_work = $(HANDOFF_DIR)/work/$(1)/$(2)

# Views of one level of one revision: revision, level
define handoff_level_rules
$(call handoff_work,$(1),$(2))/database.key: handoff-force
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/$(2)
	@bash flow/handoff/database.sh $(2) $(1) $(HANDOFF_DB_$(1)_$(2)) > $$@.new || { rm -f $$@.new; exit 1; }
	@$$(handoff_update_key)

$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(call handoff_work,$(1),$(2))/database.key
	cp $(basename $(HANDOFF_DB_$(1)_$(2))).gds $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(call handoff_work,$(1),$(2))/database.key
	cp $(basename $(HANDOFF_DB_$(1)_$(2))).v $$@

# The platform has one set of extraction rules, so the routed SPEF is the
# only one and serves every corner
$(HANDOFF_DIR)/$(1)/$(2)/$(2).spef: $(call handoff_work,$(1),$(2))/database.key
	cp $(basename $(HANDOFF_DB_$(1)_$(2))).spef $$@
	@echo "handoff: $(2) $(1): one SPEF for SS, TT and FF alike, because ASAP7 has one set of extraction rules"
	@echo "handoff: ($(HANDOFF_RCX_RULES), model 0 only), so no corner SPEF is written"

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: flow/$(2)/%.sdc flow/handoff/constraints.py
	@mkdir -p $$(@D)
	python3 flow/handoff/constraints.py $(2) $(1) $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(call handoff_work,$(1),$(2))/database.key flow/handoff/views.tcl
	LEVEL=$(2) VIEW=lef REVISION=$(1) ODB=$(HANDOFF_DB_$(1)_$(2)) OUT=$$(@D) \
	  $$(handoff_openroad) flow/handoff/views.tcl > $(call handoff_work,$(1),$(2))/lef.log 2>&1 \
	  || { tail -5 $(call handoff_work,$(1),$(2))/lef.log; exit 1; }
	@grep "^views: wrote" $(call handoff_work,$(1),$(2))/lef.log

# One session for each corner. With several corners loaded, the fast view
# took the slow clock-to-output and hid hold at the next level.
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.lib: $(call handoff_work,$(1),$(2))/database.key flow/handoff/views.tcl \
  $(HANDOFF_DIR)/$(1)/$(2)/$(2)_func.sdc \
  $(if $(filter rrc_top,$(2)),$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/$(1)/$(partition)/$(partition)_%.lib))
	LEVEL=$(2) VIEW=$$* REVISION=$(1) ODB=$(HANDOFF_DB_$(1)_$(2)) SPEF=$(basename $(HANDOFF_DB_$(1)_$(2))).spef \
	  SDC=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_func.sdc PARTITION_VIEWS=$(HANDOFF_DIR)/$(1) OUT=$$(@D) \
	  $$(handoff_openroad) flow/handoff/views.tcl > $(call handoff_work,$(1),$(2))/$$*.log 2>&1 \
	  || { tail -5 $(call handoff_work,$(1),$(2))/$$*.log; exit 1; }
	@grep "^views: mean\|^views: wrote" $(call handoff_work,$(1),$(2))/$$*.log

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_pins.rst: $(call handoff_work,$(1),$(2))/database.key flow/handoff/pins.tcl
	ODB=$(HANDOFF_DB_$(1)_$(2)) OUT=$$@ $$(handoff_openroad) flow/handoff/pins.tcl \
	  > $(call handoff_work,$(1),$(2))/pins.log 2>&1 || { tail -5 $(call handoff_work,$(1),$(2))/pins.log; exit 1; }
	@grep "^pins: wrote" $(call handoff_work,$(1),$(2))/pins.log

handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2), .gds .v .spef _pins.rst \
  .lef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level_rules,$(revision),$(level)))))

# RTL of each revision, the respin's with its patches applied, and the
# checksums of every file handed off
define handoff_revision_rules
$(HANDOFF_DIR)/work/$(1)/rtl.key: handoff-force
	@mkdir -p $$(@D)
	@sha256sum $$(sort $$(wildcard rtl/*/*)) $(HANDOFF_PATCHES_$(1)) > $$@.new
	@$$(handoff_update_key)

$(HANDOFF_DIR)/work/$(1)/rtl.done: $(HANDOFF_DIR)/work/$(1)/rtl.key
	rm -rf $(HANDOFF_DIR)/$(1)/rtl && mkdir -p $(HANDOFF_DIR)/$(1)
	cp -r rtl $(HANDOFF_DIR)/$(1)/rtl
	for patch in $(HANDOFF_PATCHES_$(1)); do \
	  patch -p2 --quiet --no-backup-if-mismatch -d $(HANDOFF_DIR)/$(1)/rtl < $$$$patch || exit 1; \
	  echo "handoff: $(1) RTL with $$$$patch"; \
	done
	touch $$@

handoff-$(1): $(HANDOFF_DIR)/work/$(1)/rtl.done
	cd $(HANDOFF_DIR)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF_DIR)/$(1) holds $$$$(wc -l < $(HANDOFF_DIR)/$(1)/SHA256SUMS) files, listed in SHA256SUMS"
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision_rules,$(revision))))

# Compare two pin tables below their first line, which names the database
handoff_same_pins = diff <(tail -n +2 $(1)) <(tail -n +2 $(2)) > $(3) && \
  echo "handoff: $(2) keeps every pin of $(1)"

# A metal-only respin must keep every pin where the base has it
$(HANDOFF_DIR)/work/respin/pins.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/base/$(level)/$(level)_pins.rst \
  $(HANDOFF_DIR)/respin/$(level)/$(level)_pins.rst)
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  base=$(HANDOFF_DIR)/base/$$level/$${level}_pins.rst; respin=$(HANDOFF_DIR)/respin/$$level/$${level}_pins.rst; \
	  $(call handoff_same_pins,$$base,$$respin,$@.$$level) || \
	    { status=1; echo "FAIL pins: $$respin moves pins against $$base"; head -8 $@.$$level; }; \
	done; [ $$status = 0 ] && touch $@

handoff-respin: $(HANDOFF_DIR)/work/respin/pins.txt

# Check every database before any view is written
handoff-databases:
	@status=0; \
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
	  bash flow/handoff/database.sh $(level) $(revision) $(HANDOFF_DB_$(revision)_$(level)) > /dev/null \
	    && echo "handoff: $(level) of revision $(revision) from $(HANDOFF_DB_$(revision)_$(level))" || status=1;)) \
	exit $$status

handoff: handoff-databases
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Committed pin tables of the base revision
handoff-pin-tables: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/base/$(level)/$(level)_pins.rst)
	@mkdir -p doc/pins
	for level in $(HANDOFF_LEVELS); do cp $(HANDOFF_DIR)/base/$$level/$${level}_pins.rst doc/pins/$$level.rst; done

# The checks must fail on a missing database, on a SPEF of another level
# and on a moved pin
HANDOFF_DAMAGED := $(HANDOFF_DIR)/work/damaged

handoff-damaged: $(HANDOFF_DIR)/base/rrc_bank/rrc_bank_pins.rst
	@mkdir -p $(HANDOFF_DAMAGED)/wrong_spef
	@stem=$(basename $(HANDOFF_DB_base_rrc_bank)); other=$(basename $(HANDOFF_DB_base_rrc_directory)); \
	for suffix in odb gds v; do ln -sf $(CURDIR)/$$stem.$$suffix $(HANDOFF_DAMAGED)/wrong_spef/6_final.$$suffix; done; \
	ln -sf $(CURDIR)/$$other.spef $(HANDOFF_DAMAGED)/wrong_spef/6_final.spef
	@for pair in absent:missing wrong_spef:'is for rrc_directory'; do \
	  damage=$${pair%%:*}; expect=$${pair#*:}; log=$(HANDOFF_DAMAGED)/$$damage.txt; \
	  echo "handoff: database check of rrc_bank with $$damage"; \
	  if bash flow/handoff/database.sh rrc_bank damaged $(HANDOFF_DAMAGED)/$$damage/6_final.odb > $$log 2>&1; then \
	    echo "handoff: the database check passed with $$damage"; exit 1; fi; \
	  grep -q "^FAIL database: .*$$expect" $$log || { cat $$log; echo "handoff: failed for another reason"; exit 1; }; \
	  grep "^FAIL" $$log; \
	done
	@echo "handoff: pin comparison of rrc_bank with a moved pin"
	@DAMAGE=move ODB=$(HANDOFF_DB_base_rrc_bank) OUT=$(HANDOFF_DAMAGED)/rrc_bank_pins.rst \
	  $(handoff_openroad) flow/handoff/pins.tcl > $(HANDOFF_DAMAGED)/pins.log 2>&1 || { tail -5 $(HANDOFF_DAMAGED)/pins.log; exit 1; }
	@if $(call handoff_same_pins,$(HANDOFF_DIR)/base/rrc_bank/rrc_bank_pins.rst,$(HANDOFF_DAMAGED)/rrc_bank_pins.rst,\
	  $(HANDOFF_DAMAGED)/pins.diff); then echo "handoff: the pin comparison passed a moved pin"; exit 1; fi; \
	  echo "FAIL pins: the moved pin shows in the comparison"; head -4 $(HANDOFF_DAMAGED)/pins.diff
