# OWN CHECKS
# Scan shift simulation, SLVT share and flat timing across the hierarchy. They build none
# of their inputs: each reads what the flow has written and fails on a missing file.
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 2
BANK_SCAN_DB ?= build/bank/5_place.odb
TOP_SCAN_DB ?= build/top/5_place.odb
SLVT_DBS ?= build/bank/5_place.odb build/top/5_place.odb
FLAT_CORNERS := slow fast

.PHONY: scan-shift-bank scan-shift-top slvt-share flat-timing own-checks

# The top's run shifts its own chains 32 to 39. Chains 0 to 31 pass through a stub of the
# bank, which checks only their wiring at the top.
scan-shift-bank:
	SCAN_ODB=$(BANK_SCAN_DB) OUT_DIR=$(CHECKS_BUILD)/scan_shift_bank THREADS=$(CHECKS_THREADS) \
	  bash scripts/scan_shift.sh bank

scan-shift-top:
	SCAN_ODB=$(TOP_SCAN_DB) OUT_DIR=$(CHECKS_BUILD)/scan_shift_top THREADS=$(CHECKS_THREADS) \
	  bash scripts/scan_shift.sh top

slvt-share:
	mkdir -p $(CHECKS_BUILD)
	status=0; \
	for database in $(SLVT_DBS); do \
	  log=$(CHECKS_BUILD)/slvt_share_$$(basename $$(dirname $$database))_$$(basename $$database .odb).log; \
	  SLVT_DB=$$database timeout 600 openroad -no_splash -exit -threads 1 scripts/slvt_share.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(slvt_share|SLVT SHARE)' $$log || tail -n 20 $$log; \
	  grep -q '^SLVT SHARE PASS$$' $$log || status=1; \
	done; \
	exit $$status

# One sta session a corner, since a second corner in the same session mixes their clock
# latencies.
flat-timing:
	mkdir -p $(CHECKS_BUILD)/flat_timing
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(CHECKS_BUILD)/flat_timing/$$corner.log; \
	  FLAT_CORNER=$$corner FLAT_OUT=$(CHECKS_BUILD)/flat_timing \
	    timeout 3600 sta -no_splash -exit -threads $(CHECKS_THREADS) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(flat_timing|FLAT TIMING)' $$log || tail -n 20 $$log; \
	  grep -q '^FLAT TIMING PASS$$' $$log || status=1; \
	done; \
	exit $$status

# Every check runs even when an earlier one fails, and the target fails if any did.
own-checks:
	status=0; \
	for check in scan-shift-bank scan-shift-top slvt-share flat-timing port-buffers; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# The ports that run straight into a bank pin have no room for a buffer at the top, and
# sign-off cannot see the bank's own port buffer through its abstract. This checks that
# each reaches exactly one bank pin and meets a buffer first inside the bank.
PORTS_TOP_DB ?= build/top/final.odb
PORTS_BANK_DB ?= build/bank/final.odb
port-buffers:
	mkdir -p $(CHECKS_BUILD)
	PORTS_MODE=top PORTS_DB=$(PORTS_TOP_DB) PORTS_LIST=$(CHECKS_BUILD)/straight_ports.txt \
	  timeout 600 openroad -no_splash -exit -threads 1 scripts/port_buffers.tcl > $(CHECKS_BUILD)/port_buffers_top.log 2>&1; \
	  grep -E '^(port_buffers|PORT BUFFERS)' $(CHECKS_BUILD)/port_buffers_top.log || tail -n 20 $(CHECKS_BUILD)/port_buffers_top.log
	grep -q '^PORT BUFFERS PASS$$' $(CHECKS_BUILD)/port_buffers_top.log
	PORTS_MODE=bank PORTS_DB=$(PORTS_BANK_DB) PORTS_LIST=$(CHECKS_BUILD)/straight_ports.txt \
	  timeout 600 openroad -no_splash -exit -threads 1 scripts/port_buffers.tcl > $(CHECKS_BUILD)/port_buffers_bank.log 2>&1; \
	  grep -E '^(port_buffers|PORT BUFFERS)' $(CHECKS_BUILD)/port_buffers_bank.log | tail -n 20 || tail -n 20 $(CHECKS_BUILD)/port_buffers_bank.log
	grep -q '^PORT BUFFERS PASS$$' $(CHECKS_BUILD)/port_buffers_bank.log
.PHONY: port-buffers
