SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
SIGNOFF ?= signoff
LEVELS := pool_bank pool

help:
	@echo "make ci         CI: lock, design, bench, coverage and mutants at both levels, bank flow to global placement, early sign-off, floorplan check"
	@echo "make bench      design and bench checks at both levels"
	@echo "make model      protocol models (rumur)"
	@echo "make signoff    every level from a clean checkout, then the whole sign-off runs"
	@echo "make handoff    the views of both levels for the chip under build/handoff, from their final databases"

# FUNCTION
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage -j $(THREADS) --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j $(THREADS) --out build/signoff/$$level.mutants || exit 1; \
	done

model:
	$(MAKE) -C model

include flow/flow.mk
include flow/checks.mk
include flow/rc.mk
include flow/handoff.mk

# CI
# Function at both levels, the bank through global placement with its checks, and the
# constraints of the top on its synthesized netlist. The three run side by side on
# 4, 8 and 3 threads.
ci:
	$(MAKE) platform
	$(MAKE) -j3 ci-function ci-flow top-early-synth TOP_THREADS=3

ci-function:
	$(MAKE) bench THREADS=4
	$(MAKE) mutants THREADS=4

# SIGN-OFF
# Every level from its sources, the whole sign-off runs and our own scripts. Each step runs
# even when an earlier one fails, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) bank-signoff || status=1; \
	$(MAKE) top-gds || status=1; \
	$(SIGNOFF) run signoff/pool.toml -j $(THREADS) --out build/signoff/pool || status=1; \
	bash scripts/four_state.sh || status=1; \
	$(MAKE) own-checks BANK_SCAN_DB=build/bank/final.odb TOP_SCAN_DB=build/top/final.odb \
	  SLVT_DBS="build/bank/final.odb build/top/final.odb" || status=1; \
	$(MAKE) rc-correlation || status=1; \
	$(MAKE) stage-margins || status=1; \
	exit $$status

.PHONY: help bench mutants model ci ci-function signoff
