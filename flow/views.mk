# Hand-off views from the final database

VIEWS_DB ?= $(PNR_DIR)/final.odb
VIEWS_GDS ?= $(PNR_DIR)/final.gds
VIEWS_DIR ?= $(PNR_DIR)/views
VIEWS_THREADS ?= $(PNR_THREADS)
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift

VIEWS_STEM := $(VIEWS_DIR)/$(PNR_BLOCK)
VIEWS_INPUTS := $(VIEWS_DB) $(PNR_COMMON) flow/lib/views.tcl flow/$(PNR_BLOCK)/views.tcl
VIEWS_ENV = BLOCK=$(PNR_BLOCK) BLOCK_DIR=flow/$(PNR_BLOCK) PNR_DIR=$(VIEWS_DIR) TECH_TCL=$(TECH_TCL) VIEWS_DB=$(VIEWS_DB)

# A session fails on its exit status, on an error line in its log, or on an
# output that is missing or empty.
define views_session
$(VIEWS_ENV) $(2) /usr/bin/time -f "$(1) %e s %M kB" -o $(VIEWS_DIR)/logs/$(1).time \
  openroad -exit -no_splash -threads $(VIEWS_THREADS) flow/lib/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
  || (tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1)
! grep -E '^(\[ERROR|Error)' $(VIEWS_DIR)/logs/$(1).log
for file in $(3); do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done
endef

$(VIEWS_DIR)/logs:
	mkdir -p $@

# Layout
$(VIEWS_STEM).gds: $(VIEWS_GDS) | $(VIEWS_DIR)/logs
	test -s $<
	cp $< $@

$(VIEWS_STEM).lef: $(VIEWS_INPUTS) | $(VIEWS_DIR)/logs
	$(call views_session,lef,VIEW=lef,$@ $(VIEWS_DIR)/check/lef_expected.tcl)
	$(call views_session,lef_check,VIEW=lef_check,)

# Netlist
$(VIEWS_STEM).v: $(VIEWS_INPUTS) | $(VIEWS_DIR)/logs
	$(call views_session,netlist,VIEW=netlist,$@)

# Timing and parasitics by corner. A SPEF node that its own session can't place
# fails the step, because that net's RC is then lost to the timing. The early
# model's name (BLOCK_ss_min.lib) matches both library patterns, and make
# takes the one with the shorter stem (ss).
$(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%_min.lib $(VIEWS_STEM)_%.spef $(VIEWS_DIR)/check/arc_%.tcl: $(VIEWS_INPUTS) \
    flow/$(PNR_BLOCK)/views.sdc $(PNR_SDC_SOURCES) | $(VIEWS_DIR)/logs
	$(call views_session,$*,VIEW=corner CORNER=$*,$(VIEWS_STEM)_$*.lib $(VIEWS_STEM)_$*_min.lib \
	  $(VIEWS_STEM)_$*.spef $(VIEWS_DIR)/check/arc_$*.tcl)
	! grep 'not found' $(VIEWS_DIR)/logs/$*.log

# The flat figures stay for the record, although only the check reads them.
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/arc_$(corner).tcl)

$(VIEWS_DIR)/check/%.passed: $(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%_min.lib $(VIEWS_DIR)/check/arc_%.tcl \
    $(VIEWS_STEM).lef flow/lib/views.tcl
	rm -f $@
	$(call views_session,$*_check,VIEW=model_check CORNER=$*,)
	grep "^model" $(VIEWS_DIR)/logs/$*_check.log
	grep -q "^model $*: .* figures of .* arcs within" $(VIEWS_DIR)/logs/$*_check.log
	touch $@

# Each SPEF read back onto the hand-off netlist
$(VIEWS_DIR)/check/spef_%.passed: $(VIEWS_STEM)_%.spef $(VIEWS_STEM).v flow/lib/views.tcl
	rm -f $@
	$(call views_session,spef_$*_check,VIEW=spef_check CORNER=$*,)
	! grep 'not found' $(VIEWS_DIR)/logs/spef_$*_check.log
	grep "^spef" $(VIEWS_DIR)/logs/spef_$*_check.log
	touch $@

# Sign-off's SPEF of the same database, when given as VIEWS_SPEF_REFERENCE=DIR
# with DIR/SS.spef and so on, must match ours in every line but the date.
VIEWS_SPEF_REFERENCE ?=
$(VIEWS_DIR)/check/spef_%.same: $(VIEWS_STEM)_%.spef
	rm -f $@
	reference=$(VIEWS_SPEF_REFERENCE)/$$(echo $* | tr a-z A-Z).spef; test -s $$reference \
	  && grep -v '^\*DATE' $$reference > $@.reference \
	  && grep -v '^\*DATE' $< | cmp - $@.reference && echo "$< matches $$reference"
	rm -f $@.reference
	touch $@

# Constraints, written against the hand-off netlist and slow-corner parasitics,
# then read back onto the netlist alone
$(VIEWS_STEM)_%.sdc: constraints/%.sdc $(PNR_SDC_SOURCES) $(VIEWS_STEM).v $(VIEWS_STEM)_ss.spef $(VIEWS_INPUTS)
	$(call views_session,sdc_$*,VIEW=sdc SDC_MODE=$*,$@)
	$(call views_session,sdc_$*_check,VIEW=sdc_check SDC_MODE=$*,)
	! grep 'not found' $(VIEWS_DIR)/logs/sdc_$*.log $(VIEWS_DIR)/logs/sdc_$*_check.log
	grep "^sdc" $(VIEWS_DIR)/logs/sdc_$*_check.log

VIEWS := $(VIEWS_STEM).gds $(VIEWS_STEM).lef $(VIEWS_STEM).v \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_STEM)_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib $(VIEWS_STEM)_$(corner)_min.lib $(VIEWS_STEM)_$(corner).spef \
    $(VIEWS_DIR)/check/$(corner).passed $(VIEWS_DIR)/check/spef_$(corner).passed \
    $(if $(VIEWS_SPEF_REFERENCE),$(VIEWS_DIR)/check/spef_$(corner).same))

.PHONY: views
views: $(VIEWS)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(filter-out %.passed %.same,$(VIEWS)))
	@cat $(VIEWS_DIR)/logs/*.time
