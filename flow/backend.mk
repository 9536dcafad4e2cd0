# Clock tree, routing, fill and GDS, from $(PNR_DIR)/place.odb

KLAYOUT ?= klayout
BACKEND_TIME = /usr/bin/time -v -o

$(eval $(call pnr_hash,cts,$(PNR_COMMON) $(PNR_SDC) flow/lib/cts.tcl flow/lib/clock_drivers.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/$(PNR_BLOCK)/spares.tcl flow/$(PNR_BLOCK)/clock.tcl))
$(eval $(call pnr_hash,clock_report,$(PNR_COMMON) $(PNR_SDC) scripts/clock_report.tcl flow/lib/clock_pins.tcl flow/$(PNR_BLOCK)/clock.tcl flow/$(PNR_BLOCK)/layer_rc.tcl))
$(eval $(call pnr_hash,groute,$(PNR_COMMON) $(PNR_SDC) flow/lib/route.tcl flow/lib/clock_drivers.tcl flow/lib/spares.tcl flow/$(PNR_BLOCK)/spares.tcl flow/$(PNR_BLOCK)/clock.tcl flow/$(PNR_BLOCK)/layer_rc.tcl))
$(eval $(call pnr_hash,route,$(PNR_COMMON) flow/lib/route.tcl))
$(eval $(call pnr_hash,eco,$(PNR_COMMON) $(PNR_SDC) flow/lib/eco.tcl flow/lib/clock_pins.tcl flow/$(PNR_BLOCK)/eco.tcl flow/$(PNR_BLOCK)/clock.tcl flow/lib/eco_route.py flow/$(PNR_BLOCK)/eco_route.tcl))
$(eval $(call pnr_hash,final,$(PNR_COMMON) flow/lib/finish.tcl))
$(eval $(call pnr_hash,gds,$(TECH_TCL) flow/lib/stream.py))

# A failed stage leaves its log's tail on the terminal and no database.
define backend_run
$(BACKEND_TIME) $(or $(3),$(PNR_DIR))/$(1).time env $(2) > $(or $(3),$(PNR_DIR))/$(1).log 2>&1 \
  || (tail -40 $(or $(3),$(PNR_DIR))/$(1).log; exit 1)
endef

$(PNR_DIR)/cts.odb: $(PNR_DIR)/place.odb $(PNR_DIR)/cts.hash
	$(call backend_run,cts,$(PNR_OPENROAD) flow/lib/cts.tcl)

$(PNR_DIR)/reports/cts/clock.passed: $(PNR_DIR)/cts.odb $(PNR_DIR)/clock_report.hash
	@mkdir -p $(dir $@)
	rm -f $@
	CLOCK_REPORT_DB=$< $(PNR_OPENROAD) scripts/clock_report.tcl | tee $(PNR_DIR)/reports/cts/clock.rpt
	@grep -q "every target met" $(PNR_DIR)/reports/cts/clock.rpt
	touch $@

$(PNR_DIR)/groute.odb: $(PNR_DIR)/cts.odb $(PNR_DIR)/groute.hash
	$(call backend_run,groute,ROUTE_STAGE=groute $(PNR_OPENROAD) flow/lib/route.tcl)

# Detailed routing is most of the flow's time, so it gets 14 of the machine's
# 15 cores, pinned here so that a rebuild routes the same way.
ROUTE_THREADS := 14

$(PNR_DIR)/route.odb: $(PNR_DIR)/groute.odb $(PNR_DIR)/route.hash
	$(call backend_run,route,ROUTE_STAGE=route $(PNR_ENV) openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/lib/route.tcl)

# Timing ECO on the routed wires, each step in a session of its own:
# clock-pin slew at the slow corner and setup there by threshold-voltage
# swaps, leakage recovery, hold at every corner by swaps and by hold buffers
# where no swap serves, the route of the buffers' nets, and the check of the
# result on extracted wires.
ECO_OPENROAD = $(PNR_ENV) openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/lib/eco.tcl
$(PNR_DIR)/eco.odb: $(PNR_DIR)/route.odb $(PNR_DIR)/eco.hash
	$(call backend_run,eco_clock,ECO_STEP=clock $(ECO_OPENROAD))
	$(call backend_run,eco_setup,ECO_STEP=setup $(ECO_OPENROAD))
	$(call backend_run,eco_leakage,ECO_STEP=leakage $(ECO_OPENROAD))
	$(call backend_run,eco_hold,ECO_STEP=hold $(ECO_OPENROAD))
	$(call backend_run,eco_route,ECO_INPUT=$(PNR_DIR)/eco_hold.odb ECO_REROUTE_LIST=$(PNR_DIR)/eco_hold_reroute.txt \
	  ECO_NEW_CELLS=$(PNR_DIR)/eco_hold_cells.txt ECO_ROUTE_OUTPUT=$(PNR_DIR)/eco_routed.odb \
	  ECO_ROUTE_THREADS=$(ROUTE_THREADS) ECO_ROUTE_SCRIPT=flow/lib/eco_route.py ECO_ROUTE_LOG=$(PNR_DIR)/eco_route.log \
	  ECO_ROUTE_SETTINGS=flow/$(PNR_BLOCK)/eco_route.tcl $(PNR_ENV) \
	  openroad -python -exit -no_splash -threads $(ROUTE_THREADS) flow/lib/eco_route.py)
	$(call backend_run,eco_check,ECO_STEP=check $(ECO_OPENROAD))
	cat $(foreach step,clock setup leakage hold route check,$(PNR_DIR)/reports/eco_$(step)/summary.txt)

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def &: $(PNR_DIR)/eco.odb $(PNR_DIR)/final.hash
	$(call backend_run,final,$(PNR_OPENROAD) flow/lib/finish.tcl)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def $(PNR_DIR)/gds.hash
	$(call backend_run,gds,$(KLAYOUT) -zz -r flow/lib/stream.py -rd tech_tcl=$(TECH_TCL) \
	  -rd def_file=$(PNR_DIR)/final.def -rd top=$(PNR_BLOCK) -rd out_file=$@)

# Stage targets
.PHONY: cts clock-report route eco final gds
cts: $(PNR_DIR)/cts.odb $(PNR_DIR)/reports/cts/clock.passed
clock-report: $(PNR_DIR)/reports/cts/clock.passed
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/eco.odb
final: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

# Floorplan picture for the README, from the final GDS and DEF
.PHONY: picture
picture: $(PNR_DIR)/layout.png
$(PNR_DIR)/layout.png: $(PNR_DIR)/final.gds $(PNR_DIR)/final.def $(TECH_TCL) scripts/gds_png.py
	python3 scripts/gds_png.py --gds $(PNR_DIR)/final.gds --def $(PNR_DIR)/final.def --tech-tcl $(TECH_TCL) --out $@
