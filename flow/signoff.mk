# Whole sign-off from a clean checkout: release 1.0 rebuilt from its commit,
# the ECO through GDS, the sign-off command, then our own checks of what it
# doesn't measure. Every step runs, so that one failure doesn't hide the
# next, and the run fails until the verdict is SIGNOFF PASS.

SIGNOFF_OUT ?= build/signoff/$(DESIGN)
FINAL_DB := $(ECO_DIR)/final.odb
OWN_OPENROAD = $(PNR_ENV) openroad -exit -no_splash -threads $(PNR_THREADS)
BASE_CHECKS_LOG := $(BASE_DIR)/checks.log

.PHONY: signoff signoff-run
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_ARGS ?=

signoff-run: $(ECO_DIR)/final.gds
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(SIGNOFF_OUT).log
	tail -1 $(SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"

# Release 1.0's own sign-off, RC fit and stage margins run on the rebuilt
# base beside the ECO, which reads nothing that they write.
signoff:
	@$(MAKE) base-gds
	@mkdir -p $(BASE_DIR)
	@scripts/ci_steps.sh \
	    base-record "$(MAKE) base-record" \
	    rc-fit "$(MAKE) base-rc-fit" \
	    stage-margins "$(MAKE) base-stage-margins" > $(BASE_CHECKS_LOG) 2>&1 & base=$$!; \
	scripts/ci_steps.sh \
	    gds "$(MAKE) eco-gds" \
	    signoff "$(MAKE) signoff-run" \
	    scan-shift "$(MAKE) scan-shift SCAN_SHIFT_DB=$(FINAL_DB) SCAN_SHIFT_DIR=build/scan/final" \
	    xcheck "scripts/xcheck.sh" \
	    size "CHECK_ODB=$(BASE_PNR)/place.odb BREAKDOWN_ODB=$(FINAL_DB) ECO_START_ODB=$(BASE_FINAL) $(OWN_OPENROAD) scripts/check_size.tcl" \
	    slvt "$(MAKE) check-vt DB=$(FINAL_DB)" \
	    clocks "CLOCK_REPORT_DB=$(FINAL_DB) $(OWN_OPENROAD) scripts/clock_report.tcl | tee $(ECO_DIR)/final_clock.rpt; grep -q 'every target met' $(ECO_DIR)/final_clock.rpt" \
	    floorplan "CHECK_ODB=$(FINAL_DB) $(OWN_OPENROAD) scripts/check_floorplan.tcl"; \
	checks=$$?; \
	wait $$base; base_status=$$?; \
	cat $(BASE_CHECKS_LOG); \
	test $$checks -eq 0 -a $$base_status -eq 0
