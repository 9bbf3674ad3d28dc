# Hauerite-RRC respin benches

RESPIN_BENCH_DIR := build/respin-bench
RESPIN_RTL_PATCHES := eco/arbiter_write_due.patch eco/ring_full.patch
RESPIN_BENCH_PATCHES := eco/bench_figures.patch eco/bench_respin.patch eco/doc_respin.patch
RESPIN_JOBS ?= 4
RESPIN_SIGNOFF = signoff run -j $(RESPIN_JOBS)
RESPIN_CONFIG = python3 eco/respin_bench.py
RESPIN_COST_RUNS = "only:+test=workload +seed=1" "+test=workload +seed=2" "+test=workload +seed=3" "+test=workload +seed=4" \
  "+test=contended +seed=12" "+test=contended +seed=13" "+test=contended +seed=14" "+test=contended +seed=15"

.PHONY: respin-bench-all respin-bench-source respin-bench respin-bench-mutants respin-bench-coverage
.PHONY: respin-bench-base respin-bench-faults respin-cost

# Every check of the respin benches, then its cost (with -k, the rest
# still run after a failure)
respin-bench-all: respin-bench respin-bench-base respin-bench-faults respin-bench-mutants respin-bench-coverage respin-cost

# Copy the repository's RTL, benches and documents and patch them: name, patches
define respin_copy
	rm -rf $(RESPIN_BENCH_DIR)/$(1)
	mkdir -p $(RESPIN_BENCH_DIR)/$(1)
	cp -r rtl tb tests doc $(RESPIN_BENCH_DIR)/$(1)/
	for patch in $(2); do patch -p1 --quiet -d $(RESPIN_BENCH_DIR)/$(1) < $$patch || exit 1; done
endef

# The respun RTL with its benches and documents, the base RTL with the
# bench's figures alone, and the base RTL with the respin bench
respin-bench-source:
	$(call respin_copy,src,$(RESPIN_RTL_PATCHES) $(RESPIN_BENCH_PATCHES))
	$(call respin_copy,base,eco/bench_figures.patch)
	$(call respin_copy,onbase,$(RESPIN_BENCH_PATCHES))
	$(RESPIN_CONFIG) rrc_top $(RESPIN_BENCH_DIR)/src $(RESPIN_BENCH_DIR)/config "+test=write_wait +seed=12"
	$(RESPIN_CONFIG) rrc_bank $(RESPIN_BENCH_DIR)/src $(RESPIN_BENCH_DIR)/config "+test=write_wait +seed=12" "own:+test=due"
	$(RESPIN_CONFIG) rrc_top $(RESPIN_BENCH_DIR)/onbase $(RESPIN_BENCH_DIR)/onbase-config "+test=write_wait +seed=12"
	$(RESPIN_CONFIG) rrc_top $(RESPIN_BENCH_DIR)/base $(RESPIN_BENCH_DIR)/cost-base $(RESPIN_COST_RUNS)
	$(RESPIN_CONFIG) rrc_top $(RESPIN_BENCH_DIR)/src $(RESPIN_BENCH_DIR)/cost-respin $(RESPIN_COST_RUNS)

# The top bench on the respun RTL, then the bank's own bench
respin-bench: respin-bench-source
	$(RESPIN_SIGNOFF) $(RESPIN_BENCH_DIR)/config/rrc_top.toml --only lock,design,bench --out $(RESPIN_BENCH_DIR)/signoff-bench
	bash eco/respin_bank_bench.sh $(RESPIN_BENCH_DIR)/src $(RESPIN_BENCH_DIR)/bank-src basic random ecc reset due

# Mutants of the respun top and bank, each with its benches
respin-bench-mutants: respin-bench-source
	status=0; \
	for level in rrc_top rrc_bank; do \
	  $(RESPIN_SIGNOFF) $(RESPIN_BENCH_DIR)/config/$$level.toml --only mutants --out $(RESPIN_BENCH_DIR)/signoff-mutants-$$level || status=1; \
	done; exit $$status

# Line and branch coverage of the respun top and bank
respin-bench-coverage: respin-bench-source
	status=0; \
	for level in rrc_top rrc_bank; do \
	  $(RESPIN_SIGNOFF) $(RESPIN_BENCH_DIR)/config/$$level.toml --only coverage --out $(RESPIN_BENCH_DIR)/signoff-coverage-$$level || status=1; \
	done; exit $$status

# The respin bench must fail on the base RTL, in its directed runs and in
# no other, and the bank's write_due run must fail on the base bank
respin-bench-base: respin-bench-source
	@if $(RESPIN_SIGNOFF) $(RESPIN_BENCH_DIR)/onbase-config/rrc_top.toml --only design,bench \
	  --out $(RESPIN_BENCH_DIR)/signoff-onbase > $(RESPIN_BENCH_DIR)/onbase.log 2>&1; then \
	  echo "the respin bench passed the base RTL"; exit 1; fi
	python3 eco/respin_cost.py failed $(RESPIN_BENCH_DIR)/signoff-onbase "run/test=ring_full,seed=5" "run/test=write_wait,seed=12"
	@if bash eco/respin_bank_bench.sh $(RESPIN_BENCH_DIR)/onbase $(RESPIN_BENCH_DIR)/bank-onbase due; then \
	  echo "the bank's due run passed the base bank"; exit 1; fi

# Each deliberate fault in tests/cases must fail the runs that its header
# names, and a fault of the bank the bank's own runs that it names
RESPIN_FAULTS = $(wildcard tests/cases/respin_fault_*.patch)

respin-bench-faults: respin-bench-source
	@status=0; \
	for fault in $(RESPIN_FAULTS); do \
	  name=$$(basename $$fault .patch); copy=$(RESPIN_BENCH_DIR)/$$name; \
	  echo "$$name: $$(sed -n '1s/^# //p' $$fault)"; \
	  rm -rf $$copy; cp -r $(RESPIN_BENCH_DIR)/src $$copy; \
	  patch -p1 --quiet -d $$copy < $$fault || exit 1; \
	  $(RESPIN_CONFIG) rrc_top $$copy $$copy/config "+test=write_wait +seed=12" > /dev/null; \
	  $(RESPIN_SIGNOFF) $$copy/config/rrc_top.toml --only design,bench --out $(RESPIN_BENCH_DIR)/signoff-$$name > $$copy/signoff.log 2>&1; \
	  python3 eco/respin_cost.py failed $(RESPIN_BENCH_DIR)/signoff-$$name $$(sed -n 's/^# fails: //p' $$fault) || status=1; \
	  runs=$$(sed -n 's/^# bank: //p' $$fault); \
	  if [ -n "$$runs" ]; then \
	    if bash eco/respin_bank_bench.sh $$copy $$copy/bank $$runs; then echo "$$name: the bank bench passed"; status=1; fi; \
	  fi; \
	done; exit $$status

# Throughput and contended read latency of the base and the respin, from
# the workload and the contended run of the same bench
respin-cost: respin-bench-source
	$(RESPIN_SIGNOFF) $(RESPIN_BENCH_DIR)/cost-base/rrc_top.toml --only design,bench --out $(RESPIN_BENCH_DIR)/signoff-cost-base
	$(RESPIN_SIGNOFF) $(RESPIN_BENCH_DIR)/cost-respin/rrc_top.toml --only design,bench --out $(RESPIN_BENCH_DIR)/signoff-cost-respin
	python3 eco/respin_cost.py table $(RESPIN_BENCH_DIR)/signoff-cost-base $(RESPIN_BENCH_DIR)/signoff-cost-respin
