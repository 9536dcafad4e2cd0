# Layer RC fit and stage margins, from the flow's databases
# Extraction takes ANALYSIS_THREADS and every other session one thread, so
# make -j4 keeps the whole analysis to four.

ANALYSIS_DIR ?= build/analysis
ANALYSIS_THREADS ?= 4
RC_RUN ?= rcfit-02
RC_ROUTED_DB ?= $(PNR_DIR)/final.odb
RC_GROUTE_DB ?= $(PNR_DIR)/groute.odb
MARGIN_PLACE_DB ?= $(PNR_DIR)/place.odb
MARGIN_CTS_DB ?= $(PNR_DIR)/cts.odb
LAYER_RC := flow/$(PNR_BLOCK)/layer_rc.tcl

# The stage margins checked are the ones that the flow repairs to, from the
# block's settings; STAGE_MARGINS (place=PS,cts=PS,groute=PS) checks others.
# A sign-off SPEF (RC_SPEF) replaces our own extraction, and a whole run's
# report.json (SIGNOFF_REPORT) gives the sign-off WNS in place of our session.
RC_SPEF ?=
RC_SOURCE = $(if $(RC_SPEF),sign-off ($(RC_SPEF)),OpenROAD with the platform's rcx rules)
SIGNOFF_REPORT ?=
STAGE_MARGINS ?=
STAGE_SETTINGS := flow/$(PNR_BLOCK)/setup.tcl flow/$(PNR_BLOCK)/clock.tcl

ANALYSIS_ENV = BLOCK=$(PNR_BLOCK) BLOCK_DIR=flow/$(PNR_BLOCK) PNR_DIR=$(ANALYSIS_DIR) \
  TECH_TCL=$(TECH_TCL) SDC=$(PNR_SDC)
ANALYSIS_COMMON = flow/lib/common.tcl flow/$(PNR_BLOCK)/setup.tcl $(TECH_TCL) $(PNR_SDC)

define analysis_run
$(ANALYSIS_ENV) $(1) openroad -exit -no_splash -threads $(2) $(3) > $(ANALYSIS_DIR)/$(4).log 2>&1 \
  || (tail -20 $(ANALYSIS_DIR)/$(4).log; exit 1)
endef

$(ANALYSIS_DIR):
	mkdir -p $@

# Routed lengths and extraction
$(ANALYSIS_DIR)/routed_lengths.csv $(ANALYSIS_DIR)/extracted.spef &: $(RC_ROUTED_DB) $(ANALYSIS_COMMON) scripts/rc_fit.tcl | $(ANALYSIS_DIR)
	$(call analysis_run,RC_STEP=extract RC_ROUTED_DB=$(RC_ROUTED_DB) RC_SPEF=$(RC_SPEF),$(ANALYSIS_THREADS),scripts/rc_fit.tcl,extract)

# Fit
# The fit on the routed lengths gives rc_fit.json, the resistance and the
# figures on the wires. The candidate layer file comes from the refit, which
# fits capacitance to the lengths that the global-route estimate sees, so it
# needs that estimate with the flow's own values first. make rc-fit-update
# carries the candidate into the block's set-up, which the global-route
# stage reads, so that step reruns the flow from global route and is never
# part of make signoff.
$(ANALYSIS_DIR)/flow_estimate/estimated.spef $(ANALYSIS_DIR)/flow_estimate/guide_lengths.csv &: $(RC_GROUTE_DB) \
    $(wildcard $(LAYER_RC)) $(ANALYSIS_COMMON) scripts/rc_fit.tcl | $(ANALYSIS_DIR)
	mkdir -p $(ANALYSIS_DIR)/flow_estimate
	$(call analysis_run,RC_STEP=estimate RC_GROUTE_DB=$(RC_GROUTE_DB) PNR_DIR=$(ANALYSIS_DIR)/flow_estimate,1,scripts/rc_fit.tcl,flow_estimate)

$(ANALYSIS_DIR)/rc_fit.json $(ANALYSIS_DIR)/layer_rc.tcl &: $(ANALYSIS_DIR)/routed_lengths.csv $(ANALYSIS_DIR)/extracted.spef \
    $(ANALYSIS_DIR)/flow_estimate/estimated.spef scripts/rc_fit.py
	python3 scripts/rc_fit.py fit --lengths $(ANALYSIS_DIR)/routed_lengths.csv \
	  --extracted $(ANALYSIS_DIR)/extracted.spef --layer-file $(ANALYSIS_DIR)/routed_fit.tcl --summary $(ANALYSIS_DIR)/rc_fit.json \
	  --run $(RC_RUN) --routed-db $(RC_ROUTED_DB) --source "$(RC_SOURCE)" > $(ANALYSIS_DIR)/rc_fit.log; \
	  status=$$?; cat $(ANALYSIS_DIR)/rc_fit.log; exit $$status
	python3 scripts/rc_fit.py refit --lengths $(ANALYSIS_DIR)/routed_lengths.csv \
	  --guides $(ANALYSIS_DIR)/flow_estimate/guide_lengths.csv --estimated $(ANALYSIS_DIR)/flow_estimate/estimated.spef \
	  --estimate-layers "$(wildcard $(LAYER_RC))" --extracted $(ANALYSIS_DIR)/extracted.spef \
	  --layer-file $(ANALYSIS_DIR)/layer_rc.tcl --run $(RC_RUN) --source "$(RC_SOURCE)" > $(ANALYSIS_DIR)/refit.log; \
	  status=$$?; cat $(ANALYSIS_DIR)/refit.log; exit $$status

# Global-route estimate with the fitted layers
$(ANALYSIS_DIR)/estimated.spef $(ANALYSIS_DIR)/estimate_wns.txt &: $(RC_GROUTE_DB) $(ANALYSIS_DIR)/rc_fit.json $(ANALYSIS_COMMON) scripts/rc_fit.tcl
	$(call analysis_run,RC_STEP=estimate RC_GROUTE_DB=$(RC_GROUTE_DB) RC_LAYER_FILE=$(ANALYSIS_DIR)/layer_rc.tcl,1,scripts/rc_fit.tcl,estimate)

# Endpoint slack by stage
MARGIN_STAGE_DBS := place:$(MARGIN_PLACE_DB) cts:$(MARGIN_CTS_DB) groute:$(RC_GROUTE_DB) signoff:$(RC_ROUTED_DB)
define margin_stage
$(ANALYSIS_DIR)/$(1)_slack.csv $(ANALYSIS_DIR)/$(1)_wns.txt &: $(2) $(ANALYSIS_COMMON) scripts/stage_margins.tcl $(ANALYSIS_DIR)/rc_fit.json $(if $(filter signoff,$(1)),$(ANALYSIS_DIR)/extracted.spef) | $(ANALYSIS_DIR)
	$$(call analysis_run,MARGIN_STAGE=$(1) MARGIN_DB=$(2) MARGIN_SPEF=$(ANALYSIS_DIR)/extracted.spef,1,scripts/stage_margins.tcl,$(1)_slack)
endef
$(foreach item,$(MARGIN_STAGE_DBS),$(eval $(call margin_stage,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))))))

# Checks
# Each leaves its report and passes only by its stamp, so a failed check
# keeps the report and runs again next time.
$(ANALYSIS_DIR)/rc_check.passed: $(ANALYSIS_DIR)/estimated.spef $(ANALYSIS_DIR)/estimate_wns.txt \
    $(if $(SIGNOFF_REPORT),$(SIGNOFF_REPORT),$(ANALYSIS_DIR)/signoff_wns.txt) scripts/rc_fit.py
	rm -f $@
	python3 scripts/rc_fit.py check --lengths $(ANALYSIS_DIR)/routed_lengths.csv \
	  --extracted $(ANALYSIS_DIR)/extracted.spef --estimated $(ANALYSIS_DIR)/estimated.spef \
	  --groute-wns $(ANALYSIS_DIR)/estimate_wns.txt --signoff-report "$(SIGNOFF_REPORT)" \
	  --signoff-wns $(ANALYSIS_DIR)/signoff_wns.txt --nets-csv $(ANALYSIS_DIR)/rc_nets.csv \
	  --report $(ANALYSIS_DIR)/rc_check.rpt
	touch $@

$(ANALYSIS_DIR)/stage_margins.passed: $(foreach stage,place cts groute signoff,$(ANALYSIS_DIR)/$(stage)_slack.csv) scripts/stage_margins.py \
    $(STAGE_SETTINGS)
	rm -f $@
	python3 scripts/stage_margins.py --dir $(ANALYSIS_DIR) --settings $(STAGE_SETTINGS) --margins "$(STAGE_MARGINS)" \
	  > $(ANALYSIS_DIR)/stage_margins.rpt; \
	  status=$$?; cat $(ANALYSIS_DIR)/stage_margins.rpt; exit $$status
	touch $@

.PHONY: rc-fit rc-fit-update stage-margins
rc-fit: $(ANALYSIS_DIR)/rc_check.passed
rc-fit-update: $(ANALYSIS_DIR)/rc_fit.json
	cmp -s $(ANALYSIS_DIR)/layer_rc.tcl $(LAYER_RC) || cp $(ANALYSIS_DIR)/layer_rc.tcl $(LAYER_RC)
stage-margins: $(ANALYSIS_DIR)/stage_margins.passed

# Hold slack by stage and corner
# Each stage and corner is timed in a session of its own. HOLD_SPEF_DIR names
# a folder with the sign-off extraction of each corner (SS.spef, TT.spef,
# FF.spef); without it every corner reads our own extraction. HOLD_MARGINS
# (cts=PS,groute=PS) checks given margins in place of the derived ones, and
# HOLD_SIGNOFF_TIMING (sign-off's timing/func folder) compares our sign-off
# sessions with sign-off's own hold slacks.
HOLD_DIR ?= $(ANALYSIS_DIR)/hold
HOLD_SPEF_DIR ?=
HOLD_MARGINS ?=
HOLD_SIGNOFF_TIMING ?=
HOLD_STAGE_DBS := cts:$(MARGIN_CTS_DB) groute:$(RC_GROUTE_DB) signoff:$(RC_ROUTED_DB)
HOLD_CORNERS := ss tt ff
corner_name = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
hold_spef = $(if $(HOLD_SPEF_DIR),$(HOLD_SPEF_DIR)/$(call corner_name,$(1)).spef,$(ANALYSIS_DIR)/extracted.spef)

$(HOLD_DIR):
	mkdir -p $@

define hold_stage
$(HOLD_DIR)/$(1)_$(3)_hold.csv $(HOLD_DIR)/$(1)_$(3)_hold_wns.txt &: $(2) $(ANALYSIS_COMMON) scripts/hold_margins.tcl \
    $(if $(filter groute,$(1)),$(wildcard $(LAYER_RC))) $(if $(filter signoff,$(1)),$(call hold_spef,$(3))) | $(HOLD_DIR)
	$$(call analysis_run,PNR_DIR=$(HOLD_DIR) MARGIN_STAGE=$(1) MARGIN_CORNER=$(3) MARGIN_DB=$(2) MARGIN_SPEF=$(call hold_spef,$(3)),1,scripts/hold_margins.tcl,$(patsubst $(ANALYSIS_DIR)/%,%,$(HOLD_DIR))/$(1)_$(3))
endef
$(foreach item,$(HOLD_STAGE_DBS),$(foreach corner,$(HOLD_CORNERS),\
  $(eval $(call hold_stage,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))),$(corner)))))

HOLD_CSVS := $(foreach stage,cts groute signoff,$(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/$(stage)_$(corner)_hold.csv))

$(HOLD_DIR)/hold_margins.passed: $(HOLD_CSVS) scripts/hold_margins.py
	rm -f $@
	python3 scripts/hold_margins.py --dir $(HOLD_DIR) --margins "$(HOLD_MARGINS)" \
	  --signoff-timing "$(HOLD_SIGNOFF_TIMING)" > $(HOLD_DIR)/hold_margins.rpt; \
	  status=$$?; cat $(HOLD_DIR)/hold_margins.rpt; exit $$status
	touch $@

.PHONY: hold-margins
hold-margins: $(HOLD_DIR)/hold_margins.passed

# Hold-cell cost
# The slew, load and delay of every hold cell of a routed database, at each
# corner with sign-off's extraction, then the kit's delay-like cells at those
# conditions with that run's activity. HOLD_CELLS_SIGNOFF is the sign-off
# folder of the same database.
HOLD_CELLS_DB ?= $(RC_ROUTED_DB)
HOLD_CELLS_SIGNOFF ?= build/signoff/$(PNR_BLOCK)
HOLD_CELLS_DIR ?= $(HOLD_DIR)/cells

$(HOLD_CELLS_DIR):
	mkdir -p $@

define hold_loads
$(HOLD_CELLS_DIR)/hold_cells_$(1).csv: $(HOLD_CELLS_DB) $(HOLD_CELLS_SIGNOFF)/parasitics/$(call corner_name,$(1)).spef \
    $(ANALYSIS_COMMON) scripts/hold_cell_loads.tcl | $(HOLD_CELLS_DIR)
	$$(call analysis_run,PNR_DIR=$(HOLD_CELLS_DIR) LOADS_CORNER=$(1) LOADS_DB=$(HOLD_CELLS_DB) \
	  LOADS_SPEF=$(HOLD_CELLS_SIGNOFF)/parasitics/$(call corner_name,$(1)).spef,1,scripts/hold_cell_loads.tcl,$(patsubst $(ANALYSIS_DIR)/%,%,$(HOLD_CELLS_DIR))/loads_$(1))
endef
$(foreach corner,$(HOLD_CORNERS),$(eval $(call hold_loads,$(corner))))

$(HOLD_CELLS_DIR)/hold_cells.csv $(HOLD_CELLS_DIR)/hold_cells_chains.csv &: \
    $(foreach corner,$(HOLD_CORNERS),$(HOLD_CELLS_DIR)/hold_cells_$(corner).csv) scripts/hold_cells.py
	python3 scripts/hold_cells.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --loads $(HOLD_CELLS_DIR) \
	  --signoff $(HOLD_CELLS_SIGNOFF) --out $(HOLD_CELLS_DIR) > $(HOLD_CELLS_DIR)/hold_cells.rpt; \
	  status=$$?; cat $(HOLD_CELLS_DIR)/hold_cells.rpt; exit $$status

.PHONY: hold-cells
hold-cells: $(HOLD_CELLS_DIR)/hold_cells.csv

# Clock arrivals by trunk tap at SS on the placement estimate
TAPS_DB ?= $(PNR_DIR)/cts.odb
.PHONY: clock-taps
clock-taps:
	TAPS_DB=$(TAPS_DB) $(PNR_OPENROAD) scripts/clock_taps.tcl

# Release baselines
# Clock power by class and the hold-fix cells, read from a sign-off output
# folder and the database that it signed off, and our clock report at SS on
# that database with sign-off's own extraction. Each release is judged by
# these targets on its own sign-off run.
BASELINE_DIR ?= build/baseline
BASELINE_SIGNOFF ?= build/signoff/$(DESIGN)
BASELINE_DB ?= $(PNR_DIR)/final.odb
BASELINE_THREADS ?= 2
BASELINE_ENV = BLOCK=$(PNR_BLOCK) BLOCK_DIR=flow/$(PNR_BLOCK) PNR_DIR=$(BASELINE_DIR) TECH_TCL=$(TECH_TCL) SDC=$(PNR_SDC)

.PHONY: clock-power hold-classes baseline-clocks baseline baseline-cases
clock-power: $(TECH_TCL)
	@mkdir -p $(BASELINE_DIR)
	python3 scripts/clock_power.py --signoff $(BASELINE_SIGNOFF) --tech-tcl $(TECH_TCL) \
	  --csv $(BASELINE_DIR)/clock_power.csv --cells $(BASELINE_DIR)/clock_cells.csv > $(BASELINE_DIR)/clock_power.rpt; \
	  status=$$?; cat $(BASELINE_DIR)/clock_power.rpt; exit $$status

hold-classes: $(TECH_TCL)
	@mkdir -p $(BASELINE_DIR)
	HOLD_DB=$(BASELINE_DB) HOLD_SIGNOFF=$(BASELINE_SIGNOFF) HOLD_OUT=$(BASELINE_DIR) $(BASELINE_ENV) \
	  openroad -exit -no_splash -threads $(BASELINE_THREADS) scripts/hold_classes.tcl > $(BASELINE_DIR)/hold_cells.log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ]; then sed -n '/^hold cells:/,$$p' $(BASELINE_DIR)/hold_cells.log; \
	  else tail -20 $(BASELINE_DIR)/hold_cells.log; fi; exit $$status

# The report fails while the slew inside the tree is over its limit, and
# keeps its table either way.
baseline-clocks: $(TECH_TCL)
	@mkdir -p $(BASELINE_DIR)/clock
	CLOCK_REPORT_DB=$(BASELINE_DB) CLOCK_REPORT_PARASITICS=$(BASELINE_SIGNOFF)/parasitics CLOCK_REPORT_CORNERS=ss \
	  CLOCK_REPORT_OUT=$(BASELINE_DIR)/clock CLOCK_REPORT_THREADS=$(BASELINE_THREADS) $(BASELINE_ENV) \
	  openroad -exit -no_splash -threads 1 scripts/clock_report.tcl > $(BASELINE_DIR)/clock/clock.rpt; \
	  status=$$?; cat $(BASELINE_DIR)/clock/clock.rpt; exit $$status

baseline:
	@scripts/ci_steps.sh \
	    clock-power "$(MAKE) clock-power" \
	    hold-classes "$(MAKE) hold-classes" \
	    clocks "$(MAKE) baseline-clocks"

# Each script run on bad copies of the sign-off folder, where it must fail
baseline-cases: $(TECH_TCL)
	MAKE="$(MAKE)" scripts/baseline_cases.sh $(BASELINE_SIGNOFF) $(BASELINE_DB) $(BASELINE_DIR)/cases

# Two builds compared stage by stage: the synthesis netlist, every
# place-and-route database and the GDS byte for byte, and where two
# databases differ, their DEF and guides as text, in place and sorted.
# COMPARE_A and COMPARE_B name the two build folders.
COMPARE_A ?= build
COMPARE_REPORT ?= build/compare_builds.txt
.PHONY: compare-builds
compare-builds:
	@test -n "$(COMPARE_B)" || (echo "COMPARE_B names no build folder"; exit 1)
	scripts/compare_builds.sh $(COMPARE_A) $(COMPARE_B) $(COMPARE_REPORT)
