# Whole sign-off from a clean checkout: the full flow through GDS, the
# sign-off command, then our own checks of what it doesn't measure. Every
# step runs, so that one failure doesn't hide the next, and the run fails
# until the verdict is SIGNOFF PASS.

SIGNOFF_OUT ?= build/signoff/$(DESIGN)
FINAL_DB := $(PNR_DIR)/final.odb
OWN_OPENROAD = $(PNR_ENV) openroad -exit -no_splash -threads $(PNR_THREADS)

.PHONY: signoff signoff-run check-size final-clocks
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_ARGS ?=

signoff-run: $(PNR_DIR)/final.gds $(NETLIST)
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(SIGNOFF_OUT).log
	tail -1 $(SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"

# Own checks on the final database
check-size:
	CHECK_ODB=$(PNR_DIR)/place.odb BREAKDOWN_ODB=$(FINAL_DB) $(OWN_OPENROAD) scripts/check_size.tcl

final-clocks:
	CLOCK_REPORT_DB=$(FINAL_DB) $(OWN_OPENROAD) scripts/clock_report.tcl | tee $(PNR_DIR)/final_clock.rpt
	grep -q "every target met" $(PNR_DIR)/final_clock.rpt

# Each step is a make target, so that make -n signoff prints the whole run
# and starts none of it.
signoff:
	@scripts/ci_steps.sh \
	    gds "$(MAKE) gds" \
	    signoff "$(MAKE) signoff-run" \
	    scan-shift "$(MAKE) scan-shift SCAN_SHIFT_DB=$(FINAL_DB) SCAN_SHIFT_DIR=build/scan/final" \
	    xcheck "$(MAKE) xcheck" \
	    size "$(MAKE) check-size" \
	    slvt "$(MAKE) check-vt DB=$(FINAL_DB)" \
	    clocks "$(MAKE) final-clocks" \
	    floorplan "$(MAKE) check-floorplan PNR_CHECK_STAGE=final" \
	    spares-place "$(MAKE) check-spares SPARES_STAGE=place" \
	    spares-cts "$(MAKE) check-spares SPARES_STAGE=cts" \
	    spares-groute "$(MAKE) check-spares SPARES_STAGE=groute" \
	    spares-route "$(MAKE) check-spares SPARES_STAGE=route" \
	    spares-eco "$(MAKE) check-spares SPARES_STAGE=eco" \
	    spares-final "$(MAKE) check-spares SPARES_STAGE=final" \
	    spare-clock "$(MAKE) check-spare-clock SPARES_DB=$(FINAL_DB)" \
	    rc-fit "$(MAKE) rc-fit SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json" \
	    stage-margins "$(MAKE) stage-margins" \
	    clock-power "$(MAKE) clock-power BASELINE_SIGNOFF=$(SIGNOFF_OUT)" \
	    hold-classes "$(MAKE) hold-classes BASELINE_SIGNOFF=$(SIGNOFF_OUT) BASELINE_DB=$(FINAL_DB)"
