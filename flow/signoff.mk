# Whole sign-off from a clean checkout: release 1.2 rebuilt from its commit,
# the ECO through GDS, the sign-off command, then our own checks of what it
# doesn't measure. Every step runs, so that one failure doesn't hide the
# next, and the run fails until the verdict is SIGNOFF PASS.

SIGNOFF_OUT ?= build/signoff/$(DESIGN)
FINAL_DB := $(ECO_DIR)/final.odb
OWN_OPENROAD = $(PNR_ENV) openroad -exit -no_splash -threads $(PNR_THREADS)

.PHONY: signoff signoff-run check-size final-clocks check-final-floorplan
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_ARGS ?=

signoff-run: $(ECO_DIR)/final.gds $(NETLIST)
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(SIGNOFF_OUT).log
	tail -1 $(SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"

# Own checks on the final database. Placed instances and utilization are
# release 1.2's placement, which the ECO keeps.
check-size: $(START_DB)
	CHECK_ODB=$(REL12_PNR)/place.odb BREAKDOWN_ODB=$(FINAL_DB) $(OWN_OPENROAD) scripts/check_size.tcl

check-final-floorplan:
	ECO_SPARES=$(ECO_LIST) CHECK_ODB=$(FINAL_DB) $(OWN_OPENROAD) scripts/check_floorplan.tcl

final-clocks:
	CLOCK_REPORT_DB=$(FINAL_DB) $(OWN_OPENROAD) scripts/clock_report.tcl | tee $(ECO_DIR)/final_clock.rpt
	grep -q "every target met" $(ECO_DIR)/final_clock.rpt

# Each step is a make target, so that make -n signoff prints the whole run
# and starts none of it. The spare check runs on release 1.2's stages as
# they were built, and on the ECO's with the used-spare list.
signoff:
	@scripts/ci_steps.sh \
	    gds "$(MAKE) gds" \
	    signoff "$(MAKE) signoff-run" \
	    scan-shift "$(MAKE) scan-shift SCAN_SHIFT_DB=$(FINAL_DB) SCAN_SHIFT_DIR=build/scan/final ECO_SPARES=$(ECO_LIST)" \
	    xcheck "$(MAKE) xcheck" \
	    size "$(MAKE) check-size" \
	    slvt "$(MAKE) check-vt DB=$(FINAL_DB)" \
	    clocks "$(MAKE) final-clocks" \
	    floorplan "$(MAKE) check-final-floorplan" \
	    eco-spares "$(MAKE) check-eco-spares" \
	    spares-place "$(MAKE) check-spares SPARES_DB=$(REL12_PNR)/place.odb" \
	    spares-cts "$(MAKE) check-spares SPARES_DB=$(REL12_PNR)/cts.odb" \
	    spares-groute "$(MAKE) check-spares SPARES_DB=$(REL12_PNR)/groute.odb" \
	    spares-route "$(MAKE) check-spares SPARES_DB=$(REL12_PNR)/route.odb" \
	    spares-eco "$(MAKE) check-spares SPARES_DB=$(REL12_PNR)/eco.odb" \
	    spares-start "$(MAKE) check-spares SPARES_DB=$(START_DB)" \
	    spares-patch "$(MAKE) check-spares SPARES_DB=$(ECO_DIR)/eco_placed.odb ECO_SPARES=$(ECO_LIST)" \
	    spares-eco-route "$(MAKE) check-spares SPARES_DB=$(ECO_DIR)/route.odb ECO_SPARES=$(ECO_LIST)" \
	    spares-final "$(MAKE) check-spares SPARES_DB=$(FINAL_DB) ECO_SPARES=$(ECO_LIST)" \
	    spare-clock "$(MAKE) check-spare-clock SPARES_DB=$(FINAL_DB) ECO_SPARES=$(ECO_LIST)" \
	    rc-fit "$(MAKE) rc-fit SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json" \
	    stage-margins "$(MAKE) stage-margins" \
	    clock-power "$(MAKE) clock-power BASELINE_SIGNOFF=$(SIGNOFF_OUT)" \
	    hold-classes "$(MAKE) hold-classes BASELINE_SIGNOFF=$(SIGNOFF_OUT) BASELINE_DB=$(FINAL_DB)"
