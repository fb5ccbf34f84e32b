RC ?= build/rc
RC_DB ?= $(BANK)/final.odb
RC_THREADS ?= 8
RC_OPENROAD = RC_BUILD=$(RC) RC_DB=$(RC_DB) RC_RUN="$(RC_RUN)" RC_THREADS=$(RC_THREADS) openroad -no_splash -exit -threads $(RC_THREADS)

# RC FIT AND CORRELATION
# The database is no prerequisite, so that a missing one fails the check instead of
# starting the flow. The fit extracts the bank again each time and writes the SPEF that
# the correlation reads.
rc-fit:
	mkdir -p $(RC)
	$(RC_OPENROAD) -log $(RC)/rc_fit.log scripts/rc_fit.tcl

# The top fits M7 on its own routed database and takes the other layers from the bank.
RC_TOP ?= build/rc_top
RC_TOP_DB ?= build/top/final.odb
rc-fit-top: rc-fit
	mkdir -p $(RC_TOP)
	RC_LEVEL=pool RC_BASE_FIT=$(RC)/layer_rc.tcl RC_BUILD=$(RC_TOP) RC_DB=$(RC_TOP_DB) RC_RUN="$(RC_TOP_RUN)" \
	  RC_THREADS=$(RC_THREADS) openroad -no_splash -exit -threads $(RC_THREADS) -log $(RC_TOP)/rc_fit.log scripts/rc_fit.tcl

# FITTED TABLES
# The files under flow/rc are generated here and committed; every stage of both levels
# sources its own. RC_RUN and RC_TOP_RUN name the runs that they were fitted on.
rc-tables: rc-fit rc-fit-top
	cp $(RC)/layer_rc.tcl flow/rc/pool_bank.tcl
	cp $(RC)/layer_rc.txt flow/rc/pool_bank.txt
	cp $(RC_TOP)/layer_rc.tcl flow/rc/pool.tcl
	cp $(RC_TOP)/layer_rc.txt flow/rc/pool.txt

rc-correlation: rc-fit
	$(RC_OPENROAD) -log $(RC)/rc_correlation.log scripts/rc_correlation.tcl

# STAGE MARGINS
stage-margins:
	status=0; \
	python3 scripts/stage_margins.py check --margins flow/margins.txt --level pool_bank --logs $(BANK) || status=1; \
	python3 scripts/stage_margins.py check --margins flow/margins.txt --level pool --logs $(TOP_BUILD) || status=1; \
	exit $$status

# Endpoint slacks of each stage against the routed and extracted bank, from which the
# margins are set
MARGIN_STAGES = place:$(BANK)/5_place.odb cts:$(BANK)/6_cts.odb grt:$(BANK)/7_grt.odb route:$(RC_DB)
stage-margins-derive: rc-fit
	for entry in $(MARGIN_STAGES); do \
	  MARGIN_STAGE=$${entry%%:*} MARGIN_DB=$${entry#*:} MARGIN_SPEF=$(RC)/rcx.spef MARGIN_SLACKS=$(RC)/slacks_$${entry%%:*}.csv \
	    $(RC_OPENROAD) -log $(RC)/slacks_$${entry%%:*}.log scripts/stage_margins.tcl || exit 1; \
	done
	python3 scripts/stage_margins.py derive --signoff $(RC)/slacks_route.csv \
	  --stage place=$(RC)/slacks_place.csv --stage cts=$(RC)/slacks_cts.csv --stage grt=$(RC)/slacks_grt.csv

# The top's stages are timed as its own scripts time them, and its routed slack is read on
# the final stage's extraction.
TOP_MARGIN_STAGES = place:$(TOP_BUILD)/5_place.odb cts:$(TOP_BUILD)/6_cts.odb grt:$(TOP_BUILD)/7_grt.odb route:$(TOP_BUILD)/final.odb
RC_TOP_MARGINS = $(RC_TOP)/margins
stage-margins-derive-top:
	mkdir -p $(RC_TOP_MARGINS)
	for entry in $(TOP_MARGIN_STAGES); do \
	  $(TOP_ENV) MARGIN_LEVEL=pool MARGIN_STAGE=$${entry%%:*} MARGIN_DB=$${entry#*:} MARGIN_SPEF=$(TOP_BUILD)/final.spef \
	    MARGIN_SLACKS=$(RC_TOP_MARGINS)/slacks_$${entry%%:*}.csv RC_THREADS=$(RC_THREADS) \
	    openroad -no_splash -exit -threads $(RC_THREADS) -log $(RC_TOP_MARGINS)/slacks_$${entry%%:*}.log \
	    scripts/stage_margins.tcl || exit 1; \
	done
	python3 scripts/stage_margins.py derive --signoff $(RC_TOP_MARGINS)/slacks_route.csv \
	  --stage place=$(RC_TOP_MARGINS)/slacks_place.csv --stage cts=$(RC_TOP_MARGINS)/slacks_cts.csv \
	  --stage grt=$(RC_TOP_MARGINS)/slacks_grt.csv

.PHONY: rc-fit rc-fit-top rc-tables rc-correlation stage-margins stage-margins-derive stage-margins-derive-top
