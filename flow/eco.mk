# Release 1.1: the functional ECO on release 1.0's final database
#
# Release 1.0 is built by its own flow from its commit, in a folder of its
# own, and never from a stored database. The ECO stages then work on a copy
# of its final database in build/eco.

BASE_COMMIT := 3ffa559
BASE_DIR := build/release-1.0
BASE_SRC := $(BASE_DIR)/src
BASE_PNR := $(BASE_SRC)/build/pnr
BASE_FINAL := $(BASE_PNR)/final.odb
# The base runs its own make with nothing of ours on its command line. A
# variable given to our make reaches the base through the environment too,
# so SIGNOFF_ARGS is emptied: in the release run --record reached the base's
# sign-off, which then wrote its figures instead of comparing them.
BASE_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u MFLAGS -u SIGNOFF_ARGS \
  $(MAKE) -C $(BASE_SRC) THREADS=$(THREADS) SIGNOFF_ARGS=

# An exact rebuild
# The detailed placer's mirroring pass takes its cells in the order of a
# table keyed by net addresses and breaks ties between nets of equal length
# by that order, so the heap's layout decides a few cells' orientation: two
# rebuilds of release 1.0 mirrored 12,550 and 12,552 cells, and the tree
# repair then placed 1,174 cells differently. With eight threads the layout
# of the heap changed from run to run even with address randomisation off,
# one environment and one folder (12,550 and 12,552 again); with one thread
# placement came out the same in every step but the mirroring, and the
# addresses then follow only the session's inputs, its environment and the
# working folder's path. So the base's layout is built by sessions of one
# thread (its detailed router keeps its own 14), with randomisation off
# (setarch -R), in a fixed environment, from a fixed path: a private mount
# of build/release-1.0/src at BASE_MOUNT, which no other process sees.
BASE_THREADS := 1
BASE_MOUNT := /tmp/dronero-ore-release-1.0
BASE_BUILD = mkdir -p $(BASE_MOUNT) && unshare -m sh -c 'mount --bind "$$(realpath $(BASE_SRC))" $(BASE_MOUNT) \
  && cd $(BASE_MOUNT) && exec env -i PATH="$$PATH" HOME=/tmp LANG=C.UTF-8 FLOW_HOME=$(FLOW_HOME) \
  setarch -R $(MAKE) THREADS=$(BASE_THREADS) SIGNOFF_ARGS= $(1)'

ECO_DIR := build/eco
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_TOP := eco_rejects
ECO_PATCH_RTL := eco/rejects.sv
ECO_PATCH := $(ECO_PATCH_DIR)/$(ECO_PATCH_TOP).json
ECO_ROUTE_THREADS := 8

ECO_ENV = BLOCK=$(PNR_BLOCK) BLOCK_DIR=flow/$(PNR_BLOCK) PNR_DIR=$(ECO_DIR) \
  TECH_TCL=$(TECH_TCL) NETLIST=$(NETLIST) SDC=$(PNR_SDC)
ECO_OPENROAD = $(ECO_ENV) openroad -exit -no_splash -threads $(PNR_THREADS)

# Release 1.0 source, from its commit
$(BASE_DIR)/commit.txt: pnr-force
	@mkdir -p $(BASE_DIR)
	@echo $(BASE_COMMIT) | cmp -s - $@ || echo $(BASE_COMMIT) > $@

$(BASE_SRC)/Makefile: $(BASE_DIR)/commit.txt
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -m -C $(BASE_SRC)

# Release 1.0's own record, which its sign-off run compares its figures with
runs/release-1.0/signoff.csv:
	test -s $@

.PHONY: gds base-gds base-record base-rc-fit base-stage-margins eco-patch eco-route eco-gds
base-gds: $(BASE_SRC)/Makefile
	$(call BASE_BUILD,gds)

# The base is built first and on its own, so that the ECO's stages see its
# final database as a plain file whose date changes only when it is rebuilt.
gds:
	$(MAKE) base-gds
	$(MAKE) eco-gds

# Sign-off of the rebuilt release 1.0 with its own configuration and its
# recorded figures: SIGNOFF PASS there means the rebuild agrees with them.
base-record: $(BASE_SRC)/Makefile runs/release-1.0/signoff.csv
	mkdir -p $(BASE_SRC)/runs
	cp runs/release-1.0/signoff.csv $(BASE_SRC)/runs/signoff.csv
	$(BASE_MAKE) signoff-run

# The layer RC fit and the stage margins are figures of a whole run, so
# release 1.1 takes them from the rebuilt release 1.0.
# It reads the base's sign-off report, which base-record writes; as a
# prerequisite, the phony base-record ran the whole base sign-off twice.
base-rc-fit: $(BASE_SRC)/Makefile
	test -s $(BASE_SRC)/build/signoff/dronero_ore/report.json
	$(BASE_MAKE) rc-fit SIGNOFF_REPORT=build/signoff/dronero_ore/report.json

base-stage-margins: base-gds
	$(BASE_MAKE) stage-margins

# Patch netlist
$(ECO_PATCH_DIR)/inputs.sha: $(TECH_YOSYS) FORCE
	@$(STAMP) $@ flow/lib/synth.tcl flow/lib/abc.script eco/synth.tcl $(ECO_PATCH_RTL) $(TECH_YOSYS) -s "$$(yosys -V)"

$(ECO_PATCH): $(ECO_PATCH_DIR)/inputs.sha
	TECH_YOSYS=$(TECH_YOSYS) BLOCK_SYNTH=eco/synth.tcl RTL_FILES=$(ECO_PATCH_RTL) RTL_DIRS=eco/ \
	  SYNTH_OUT=$(ECO_PATCH_DIR) SYNTH_JSON=1 yosys -q -l $(ECO_PATCH_DIR)/yosys.log -c flow/lib/synth.tcl
	grep -A3 "Chip area" $(ECO_PATCH_DIR)/stat.txt

# Patch, placement, clock leaf, scan and hold
$(eval $(call pnr_hash,patch,$(PNR_COMMON) $(PNR_SDC_SOURCES) flow/lib/eco_patch.tcl flow/$(PNR_BLOCK)/eco.tcl flow/$(PNR_BLOCK)/clock.tcl,$(ECO_DIR)))

$(ECO_DIR)/eco_placed.odb $(ECO_DIR)/eco_reroute.txt &: $(BASE_FINAL) $(ECO_PATCH) $(NETLIST) $(ECO_DIR)/patch.hash
	$(call backend_run,patch,ECO_START=$(BASE_FINAL) ECO_PATCH_JSON=$(ECO_PATCH) ECO_REFERENCE=$(NETLIST) \
	  $(ECO_OPENROAD) flow/lib/eco_patch.tcl,$(ECO_DIR))
	cat $(ECO_DIR)/reports/eco_patch/summary.txt
	cp $(BASE_PNR)/regions.tcl $(ECO_DIR)/regions.tcl

# Route of the new and changed nets: the plain round
$(eval $(call pnr_hash,route,$(TECH_TCL) flow/lib/eco_route.py flow/$(PNR_BLOCK)/eco.tcl,$(ECO_DIR)))

$(ECO_DIR)/route.odb: $(ECO_DIR)/eco_placed.odb $(ECO_DIR)/eco_reroute.txt $(ECO_DIR)/route.hash
	$(call backend_run,route,ECO_INPUT=$(ECO_DIR)/eco_placed.odb ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_SCRIPT=flow/lib/eco_route.py \
	  ECO_ROUTE_LOG=$(ECO_DIR)/route.log \
	  $(ECO_ENV) openroad -python -exit -no_splash -threads $(ECO_ROUTE_THREADS) flow/lib/eco_route.py,$(ECO_DIR))
	cat $(ECO_DIR)/reports/eco_route/summary.txt

# Threshold-voltage repair on the routed wires, as the full flow does it
$(eval $(call pnr_hash,vt,$(PNR_COMMON) $(PNR_SDC) flow/lib/eco.tcl flow/$(PNR_BLOCK)/eco.tcl,$(ECO_DIR)))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/route.odb $(ECO_DIR)/vt.hash
	$(call backend_run,eco_setup,ECO_STEP=setup $(ECO_ENV) openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/lib/eco.tcl,$(ECO_DIR))
	$(call backend_run,eco_hold,ECO_STEP=hold $(ECO_ENV) openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/lib/eco.tcl,$(ECO_DIR))
	cat $(ECO_DIR)/reports/eco_setup/summary.txt $(ECO_DIR)/reports/eco_hold/summary.txt

# Fill and GDS
$(eval $(call pnr_hash,final,$(PNR_COMMON) flow/lib/finish.tcl,$(ECO_DIR)))

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def &: $(ECO_DIR)/eco.odb $(ECO_DIR)/final.hash
	$(call backend_run,final,FILL_PREFIX=ECO_FILLER_ $(ECO_OPENROAD) flow/lib/finish.tcl,$(ECO_DIR))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(TECH_TCL) flow/lib/stream.py
	$(call backend_run,gds,$(KLAYOUT) -zz -r flow/lib/stream.py -rd tech_tcl=$(TECH_TCL) \
	  -rd def_file=$(ECO_DIR)/final.def -rd top=$(PNR_BLOCK) -rd out_file=$@,$(ECO_DIR))

eco-patch: $(ECO_DIR)/eco_placed.odb
eco-route: $(ECO_DIR)/route.odb
eco-gds: $(ECO_DIR)/final.gds
