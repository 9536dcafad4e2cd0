# Murphi models of Dronero-ORE, checked with rumur, and the SBY proofs

BUILD := $(abspath ../build/model)
THREADS := 4
LIMIT := 300
RUMUR := rumur --quiet --threads $(THREADS)
CC := gcc
CFLAGS := -O2 -mcx16

.DELETE_ON_ERROR:
.PHONY: model messages pipeline-hazard pipeline-plan pipeline pipeline-wait pipeline-copy-only pipeline-copy-wb funnel-edge funnel-window cut-bound cut-small-mss clean

model: messages pipeline-hazard pipeline-plan pipeline pipeline-wait pipeline-copy-only pipeline-copy-wb funnel-edge funnel-window cut-bound cut-small-mss

$(BUILD):
	mkdir -p $@

# Variants of the pipeline model
$(BUILD)/pipeline_plan.m: pipeline.m | $(BUILD)
	sed 's/^  FIX : .*;/  FIX : false;/' $< > $@

$(BUILD)/pipeline_hazard.m: pipeline.m | $(BUILD)
	sed 's/^  FIX : .*;/  FIX : false;/; s/^  ROWS : .*;/  ROWS : 1;/; s/^  LOADS : .*;/  LOADS : false;/' $< > $@

$(BUILD)/pipeline_fix.m: pipeline.m | $(BUILD)
	sed 's/^  FIX : .*;/  FIX : true;/' $< > $@

$(BUILD)/pipeline_wait.m: pipeline.m | $(BUILD)
	sed 's/^  FIX : .*;/  FIX : true;/; s/^  MAX_WAIT : .*;/  MAX_WAIT : 1;/' $< > $@

$(BUILD)/pipeline_copy_only.m: pipeline.m | $(BUILD)
	sed 's/^  FIX : .*;/  FIX : true;/; s/^  MX_BUFFER : .*;/  MX_BUFFER : false;/; s/^  ROWS : .*;/  ROWS : 1;/; s/^  LOADS : .*;/  LOADS : false;/' $< > $@

$(BUILD)/pipeline_copy_wb.m: pipeline.m | $(BUILD)
	sed 's/^  FIX : .*;/  FIX : true;/; s/^  MX_BUFFER : .*;/  MX_BUFFER : false;/; s/^  COPY_WB : .*;/  COPY_WB : true;/' $< > $@

$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

# Verifiers
$(BUILD)/messages: $(BUILD)/messages.m
	$(RUMUR) --deadlock-detection stuck --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/pipeline_fix $(BUILD)/pipeline_copy_wb: $(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# One thread keeps the search breadth-first, so the counterexample is a shortest one
$(BUILD)/pipeline_hazard $(BUILD)/pipeline_plan $(BUILD)/pipeline_wait $(BUILD)/pipeline_copy_only: $(BUILD)/%: $(BUILD)/%.m
	rumur --quiet --threads 1 --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# A run that times out or crashes fails. The plan and copy-only variants must
# end on a record found nowhere, and the one-cycle variant on a second cycle of
# waiting.
messages: $(BUILD)/messages
	timeout $(LIMIT) $< > $(BUILD)/messages.log 2>&1
	grep -q "No error found" $(BUILD)/messages.log
	grep -A2 "State Space Explored" $(BUILD)/messages.log | tail -1

pipeline: $(BUILD)/pipeline_fix
	timeout $(LIMIT) $< > $(BUILD)/pipeline_fix.log 2>&1
	grep -q "No error found" $(BUILD)/pipeline_fix.log
	grep -A2 "State Space Explored" $(BUILD)/pipeline_fix.log | tail -1

pipeline-hazard: $(BUILD)/pipeline_hazard
	timeout $(LIMIT) $< > $(BUILD)/pipeline_hazard.log 2>&1; test $$? -eq 1
	grep -A2 "error trace for the error" $(BUILD)/pipeline_hazard.log | grep -q "MX found no copy of the record"
	grep "fired\." $(BUILD)/pipeline_hazard.log

pipeline-plan: $(BUILD)/pipeline_plan
	timeout $(LIMIT) $< > $(BUILD)/pipeline_plan.log 2>&1; test $$? -eq 1
	grep -A2 "error trace for the error" $(BUILD)/pipeline_plan.log | grep -q "MX found no copy of the record"
	grep "fired\." $(BUILD)/pipeline_plan.log

pipeline-wait: $(BUILD)/pipeline_wait
	timeout $(LIMIT) $< > $(BUILD)/pipeline_wait.log 2>&1; test $$? -eq 1
	grep -A2 "error trace for the error" $(BUILD)/pipeline_wait.log | grep -q "event held at IN too long"
	grep "fired\." $(BUILD)/pipeline_wait.log

pipeline-copy-wb: $(BUILD)/pipeline_copy_wb
	timeout $(LIMIT) $< > $(BUILD)/pipeline_copy_wb.log 2>&1
	grep -q "No error found" $(BUILD)/pipeline_copy_wb.log
	grep -A2 "State Space Explored" $(BUILD)/pipeline_copy_wb.log | tail -1

pipeline-copy-only: $(BUILD)/pipeline_copy_only
	timeout $(LIMIT) $< > $(BUILD)/pipeline_copy_only.log 2>&1; test $$? -eq 1
	grep -A2 "error trace for the error" $(BUILD)/pipeline_copy_only.log | grep -q "MX found no copy of the record"
	grep "fired\." $(BUILD)/pipeline_copy_only.log

# Packer funnel proof
# The mutated copies are made here and never kept in the tree. The edge copy
# turns every fill byte of the funnel's edge branch into x, which the SBY
# script makes free. The window copy also sets bit 6 of window byte 7, which a
# kept lane reads, so its run must fail on the data assertion.
FORMAL := $(abspath ../build/formal)
FORMAL_LIMIT := 1800

$(FORMAL)/ore_packer_mutant.sv: ../rtl/ore_packer.sv
	mkdir -p $(@D)
	sed -e 's/^module ore_packer$$/module ore_packer_mutant/' \
	    -e 's/^  ore_funnel u_funnel (/  ore_funnel_mutant u_funnel (/' $< > $@
	grep -q '^module ore_packer_mutant$$' $@
	grep -q '^  ore_funnel_mutant u_funnel ($$' $@

$(FORMAL)/edge/ore_funnel_mutant.sv: ../rtl/ore_funnel.sv
	mkdir -p $(@D)
	sed -e 's/^module ore_funnel (/module ore_funnel_mutant (/' \
	    -e "s/? 8'd0 : level/? 8'bx : level/" $< > $@
	grep -q '^module ore_funnel_mutant ($$' $@
	test "$$(grep -c "? 8'bx : level" $@)" -eq 1

$(FORMAL)/window/ore_funnel_mutant.sv: $(FORMAL)/edge/ore_funnel_mutant.sv
	mkdir -p $(@D)
	sed "s/{message, 64'd0}/{message, 64'h4000_0000_0000_0000}/" $< > $@
	grep -q "{message, 64'h4000_0000_0000_0000}" $@

FUNNEL_SOURCES := ../formal/funnel_mutant.sby ../formal/packer_miter.sv ../tests/unit/emit_icg_model.sv $(FORMAL)/ore_packer_mutant.sv
DATA_ASSERT = packer_miter.sv:$$(grep -n 'assert (mutant_data == gold_data)' ../formal/packer_miter.sv | cut -d: -f1)\.

funnel-edge: $(FUNNEL_SOURCES) $(FORMAL)/edge/ore_funnel_mutant.sv
	cd ../formal && timeout $(FORMAL_LIMIT) sby -f -d $(FORMAL)/funnel_edge funnel_mutant.sby edge > $(FORMAL)/funnel_edge.log
	grep -q '^PASS' $(FORMAL)/funnel_edge/status
	grep -E 'summary: (Elapsed clock|engine_0)' $(FORMAL)/funnel_edge.log

funnel-window: $(FUNNEL_SOURCES) $(FORMAL)/window/ore_funnel_mutant.sv
	cd ../formal && timeout $(FORMAL_LIMIT) sby -f -d $(FORMAL)/funnel_window funnel_mutant.sby window > $(FORMAL)/funnel_window.log
	grep -q '^FAIL' $(FORMAL)/funnel_window/status
	grep -q "failed assertion .* at $(DATA_ASSERT)" $(FORMAL)/funnel_window.log
	grep -E 'summary: (Elapsed clock|engine_0|  failed)' $(FORMAL)/funnel_window.log

# UP's cut and fill arithmetic
# The small-MSS run drops the load refusal and must fail on the next fill.
FILL_ASSERT = cut_bound.sv:$$(grep -n 'assert (update.updated.fill < mx_profile.mss)' ../formal/cut_bound.sv | cut -d: -f1)\.

cut-bound: ../formal/cut_bound.sby ../formal/cut_bound.sv
	cd ../formal && timeout $(FORMAL_LIMIT) sby -f -d $(FORMAL)/cut_bound cut_bound.sby refused > $(FORMAL)/cut_bound.log
	grep -q '^PASS' $(FORMAL)/cut_bound/status

cut-small-mss: ../formal/cut_bound.sby ../formal/cut_bound.sv
	cd ../formal && timeout $(FORMAL_LIMIT) sby -f -d $(FORMAL)/cut_small_mss cut_bound.sby small_mss > $(FORMAL)/cut_small_mss.log
	grep -q '^FAIL' $(FORMAL)/cut_small_mss/status
	grep -q "failed assertion .* at $(FILL_ASSERT)" $(FORMAL)/cut_small_mss.log

clean:
	rm -rf $(BUILD) $(FORMAL)
