# Dronero-ORE build

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

DESIGN := dronero_ore
MACROS := fakeram_256x64 fakeram7_2048x39
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
STAMP := scripts/flow_stamp.sh

# RTL as design.json lists it. Modules that it leaves out are looked up in the
# folders of the listed files.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_DIRS := $(sort $(dir $(RTL_FILES)))
RTL_SOURCES := $(sort $(RTL_FILES) $(wildcard $(addsuffix *.sv,$(RTL_DIRS))))

TECH_TCL := build/tech/tech.tcl
TECH_YOSYS := build/tech/yosys.tcl
NETLIST := build/synth/$(DESIGN).v
SYNTH_REPORT := build/synth/report.txt

# Set by flow/pnr.mk where its placed database lies elsewhere
CI_PLACED_DB ?= build/pnr/place.odb
EARLY_OUT ?= build/signoff/early

.DELETE_ON_ERROR:
.PHONY: all tech synth check-vt model bench bench-lanes1 hold-mutants xcheck ci FORCE

all: synth gds

# Stamps
# Each stage depends on a stamp that holds the hash of its inputs. The stamp
# is rewritten only when that hash changes, so a fresh checkout or a touched
# file with the same content redoes nothing.

build/tech/inputs.sha: FORCE
	@$(STAMP) $@ flow/tech/asap7.tcl $(PLATFORM_DIR) -s "tcl $$(echo 'puts [info patchlevel]' | tclsh) $(MACROS)"

build/synth/inputs.sha: $(TECH_YOSYS) FORCE
	@$(STAMP) $@ flow/lib/synth.tcl flow/lib/abc.script flow/dronero_ore/synth.tcl $(TECH_YOSYS) design.json $(RTL_SOURCES) -s "$$(yosys -V)"

build/synth/report.sha: FORCE
	@$(STAMP) $@ scripts/synth_report.py

# Technology set-up

tech: $(TECH_TCL) $(TECH_YOSYS)

$(TECH_TCL) $(TECH_YOSYS) &: build/tech/inputs.sha
	tclsh flow/tech/asap7.tcl build/tech $(MACROS)

# Synthesis
# The flat run gives the netlist. A second run keeps the hierarchy for the area
# by unit, and can go in parallel with the first.

synth: $(NETLIST) $(SYNTH_REPORT)

SYNTH_ENV = TECH_YOSYS=$(TECH_YOSYS) BLOCK_SYNTH=flow/$(DESIGN)/synth.tcl RTL_FILES="$(RTL_FILES)" RTL_DIRS="$(RTL_DIRS)"

$(NETLIST) build/synth/stat.json build/synth/stat_logic.json &: build/synth/inputs.sha
	$(SYNTH_ENV) SYNTH_OUT=build/synth yosys -q -l build/synth/yosys.log -c flow/lib/synth.tcl

build/synth/units/stat.json: build/synth/inputs.sha
	mkdir -p build/synth/units
	$(SYNTH_ENV) SYNTH_OUT=build/synth/units SYNTH_HIERARCHY=1 yosys -q -l build/synth/units/yosys.log -c flow/lib/synth.tcl

$(SYNTH_REPORT): build/synth/stat.json build/synth/stat_logic.json build/synth/units/stat.json build/synth/report.sha
	python3 scripts/synth_report.py build/synth $(DESIGN) > $@
	cat $@

# Threshold voltage share, on the netlist or on a database given as DB=...
DB ?= $(NETLIST)
check-vt: $(TECH_TCL)
	TECH_TCL=$(TECH_TCL) DESIGN_DB=$(DB) TOP=$(DESIGN) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_vt_share.tcl

# Models and bench

model:
	$(MAKE) -C model

# The bench has passed since its first landing, so mutants run with it, and
# coverage joins from the RTL freeze.
BENCH_OUT ?= build/signoff/bench
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BENCH_OUT)

# the bench on a one-lane copy of the RTL, outside CI (about a minute at four threads)
bench-lanes1:
	THREADS=$(THREADS) scripts/bench_lanes1.sh

# hand mutants of the egress hold and of the backlog estimate, outside CI (about nine minutes at four threads)
hold-mutants:
	THREADS=$(THREADS) scripts/hold_mutants.sh

xcheck:
	scripts/xcheck.sh

# CI
# Every step runs, so that one failure doesn't hide the next. The bench and
# the flow through placement share nothing, so they run side by side and
# the flow's log follows the bench's.

CI_FLOW_LOG := build/ci/flow.log

ci:
	@mkdir -p $(dir $(CI_FLOW_LOG))
	@scripts/ci_steps.sh \
	    place "$(MAKE) ci-place" \
	    early "signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(CI_PLACED_DB) --out $(EARLY_OUT)" \
	    slvt "$(MAKE) check-vt DB=$(CI_PLACED_DB)" \
	    floorplan "$(MAKE) check-floorplan" \
	    spares "$(MAKE) check-spares SPARES_DB=$(CI_PLACED_DB)" > $(CI_FLOW_LOG) 2>&1 & flow=$$!; \
	scripts/ci_steps.sh \
	    bench "$(MAKE) bench" \
	    pytest "python3 -m pytest -q tests/ --ignore=tests/eco" \
	    xcheck "scripts/xcheck.sh"; \
	checks=$$?; \
	wait $$flow; flow_status=$$?; \
	cat $(CI_FLOW_LOG); \
	test $$checks -eq 0 -a $$flow_status -eq 0

FORCE:

PNR_THREADS := $(THREADS)
include flow/pnr.mk
include flow/backend.mk
include flow/scan.mk
include flow/views.mk
include flow/analysis.mk
include flow/signoff.mk
