# Hauerite-RRC build
SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := rrc_bank rrc_directory rrc_top
JOBS ?= 4

-include flow/flow.mk
-include flow/rrc_top/top.mk

.PHONY: help check ci model signoff bench

help:
	@echo "make check     CI checks (what .ci/run calls)"
	@echo "make model     protocol models in Murphi (outside CI)"
	@echo "make signoff   every level to GDS and a full sign-off run (hours)"

# Run the CI checks
check ci:
	bash scripts/ci_checks.sh

# Every level to GDS and a full sign-off run, outside CI. The top has no
# flow past placement yet, so the target fails after the partitions' runs.
signoff:
	$(MAKE) bank-final directory-final
	status=0; \
	for level in rrc_bank rrc_directory; do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || status=1; \
	done; \
	echo "make signoff: rrc_top has no flow past placement yet and was not run"; \
	exit 1

# Run the protocol models
model:
	$(MAKE) -C model model

# Run the benches of every level through sign-off
bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-bench/$$level || exit 1; done
