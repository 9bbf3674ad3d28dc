# Hauerite-RRC metal-only respin rehearsal

RESPIN_DIR := build/respin
RESPIN_BANK_ODB ?= build/rrc_bank/results/5_route.odb
RESPIN_TOP_ODB ?= build/rrc_top/results/3_place.odb
RESPIN_OPENROAD = openroad -no_splash -no_init -threads 4 -exit

.PHONY: respin-bank respin-top respin-bank-damaged respin-bank-equiv respin-bank-frozen

# Apply a level's patches to a copy of the RTL: level, patches
define respin_source
	rm -rf $(RESPIN_DIR)/$(1)/src
	mkdir -p $(RESPIN_DIR)/$(1)/src
	cp -r rtl $(RESPIN_DIR)/$(1)/src/
	for patch in $(2); do patch -p1 --quiet -d $(RESPIN_DIR)/$(1)/src < $$patch || exit 1; done
endef

# Reconnect the spares of a level: level, database
respin_run = set -o pipefail; LEVEL=$(1) ODB=$(2) OUT=$(RESPIN_DIR)/$(1) \
  $(RESPIN_OPENROAD) eco/respin.tcl 2>&1 | tee $(RESPIN_DIR)/$(1)/respin.log

# The write_due change on the routed bank slice
respin-bank:
	$(call respin_source,rrc_bank,eco/arbiter_write_due.patch)
	$(call respin_run,rrc_bank,$(RESPIN_BANK_ODB))

# The ring-full change on the top, once a placed or routed top exists
respin-top:
	$(call respin_source,rrc_top,eco/ring_full.patch)
	$(call respin_run,rrc_top,$(RESPIN_TOP_ODB))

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

# Prove the patched bank against the patched RTL, and compare its layout
# with the unpatched database
respin_config = python3 eco/respin_config.py rrc_bank $(RESPIN_DIR)/rrc_bank/src \
  $(RESPIN_DIR)/rrc_bank/respin.odb $(RESPIN_BANK_ODB) $(RESPIN_DIR)/rrc_bank

respin-bank-equiv: respin-bank
	$(respin_config)
	signoff run $(RESPIN_DIR)/rrc_bank/rrc_bank.toml --only rtl --out $(RESPIN_DIR)/signoff-rtl

respin-bank-frozen: respin-bank
	$(respin_config)
	signoff run $(RESPIN_DIR)/rrc_bank/rrc_bank.toml --only frozen --out $(RESPIN_DIR)/signoff-frozen
