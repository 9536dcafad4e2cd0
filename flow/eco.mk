# Release 1.3: revision 3 as a metal-only ECO on release 1.2's final database
#
# The patch goes on spare cells (flow/lib/eco_spares.tcl), the new and
# changed nets are routed in one plain round (flow/lib/eco_route.py), and the
# routed database is the final one. The build includes this file, with
# flow/release.mk and flow/eco_picture.mk, only at release 1.3's commit.

ECO_DIR := build/eco

# Release 1.3's layout is the ECO's final database. The analyses that read
# stage databases take release 1.2's, whose placement, tree and global route
# the ECO keeps, and the hand-off views come from the ECO.
RC_ROUTED_DB := $(ECO_DIR)/final.odb
RC_GROUTE_DB := $(REL12_PNR)/groute.odb
MARGIN_PLACE_DB := $(REL12_PNR)/place.odb
MARGIN_CTS_DB := $(REL12_PNR)/cts.odb
BASELINE_DB := $(ECO_DIR)/final.odb
VIEWS_DB := $(ECO_DIR)/final.odb
VIEWS_GDS := $(ECO_DIR)/final.gds
VIEWS_DIR := $(ECO_DIR)/views
ECO_PATCH := flow/$(PNR_BLOCK)/rev3_patch.tcl
ECO_LIST := flow/$(PNR_BLOCK)/eco_spares.csv
ECO_ROUTE_SETTINGS := flow/$(PNR_BLOCK)/eco_route.tcl
ECO_ROUTE_THREADS := 8

ECO_ENV = BLOCK=$(PNR_BLOCK) BLOCK_DIR=flow/$(PNR_BLOCK) PNR_DIR=$(ECO_DIR) \
  TECH_TCL=$(TECH_TCL) NETLIST=$(NETLIST) SDC=$(PNR_SDC)
ECO_OPENROAD = $(ECO_ENV) openroad -exit -no_splash -threads $(PNR_THREADS)

# Patch on spares
$(eval $(call pnr_hash,patch,$(PNR_COMMON) flow/lib/spares.tcl flow/$(PNR_BLOCK)/spares.tcl flow/$(PNR_BLOCK)/spares.csv \
  flow/lib/eco_spares.tcl scripts/scan_chains.tcl scripts/eco_spares.tcl $(ECO_PATCH) $(ECO_LIST),$(ECO_DIR)))

$(ECO_DIR)/eco_placed.odb $(ECO_DIR)/eco_reroute.txt &: $(START_DB) $(ECO_DIR)/patch.hash
	$(call backend_run,patch,ECO_START=$(START_DB) ECO_PATCH=$(ECO_PATCH) ECO_LIST=$(ECO_LIST) \
	  $(ECO_OPENROAD) flow/lib/eco_spares.tcl,$(ECO_DIR))
	head -1 $(ECO_DIR)/reports/eco_spares/summary.txt
	cp $(dir $(START_DB))regions.tcl $(ECO_DIR)/regions.tcl

# The used-spare list, written anew from the start database and the patch
.PHONY: eco-spares eco-patch eco-route eco-gds check-eco-spares
eco-spares: $(START_DB)
	@mkdir -p $(ECO_DIR)
	$(call backend_run,eco_spares,ECO_START=$(START_DB) ECO_PATCH=$(ECO_PATCH) ECO_LIST= \
	  $(ECO_OPENROAD) flow/lib/eco_spares.tcl,$(ECO_DIR))
	cp $(ECO_DIR)/eco_spares.csv $(ECO_LIST)
	cat $(ECO_DIR)/reports/eco_spares/summary.txt

# Route of the new and changed nets: the plain round
$(eval $(call pnr_hash,route,$(TECH_TCL) flow/lib/eco_route.py $(ECO_ROUTE_SETTINGS),$(ECO_DIR)))

$(ECO_DIR)/route.odb: $(ECO_DIR)/eco_placed.odb $(ECO_DIR)/eco_reroute.txt $(ECO_DIR)/route.hash
	$(call backend_run,route,ECO_INPUT=$(ECO_DIR)/eco_placed.odb ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	  ECO_ROUTE_SCRIPT=flow/lib/eco_route.py ECO_ROUTE_LOG=$(ECO_DIR)/route.log ECO_ROUTE_SETTINGS=$(ECO_ROUTE_SETTINGS) \
	  $(ECO_ENV) openroad -python -exit -no_splash -threads $(ECO_ROUTE_THREADS) flow/lib/eco_route.py,$(ECO_DIR))
	cat $(ECO_DIR)/reports/eco_route/summary.txt

# Final database, DEF and GDS
$(eval $(call pnr_hash,final,$(PNR_COMMON) flow/lib/eco_final.tcl,$(ECO_DIR)))

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def &: $(ECO_DIR)/route.odb $(ECO_DIR)/final.hash
	$(call backend_run,final,$(ECO_OPENROAD) flow/lib/eco_final.tcl,$(ECO_DIR))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(TECH_TCL) flow/lib/stream.py
	$(call backend_run,gds,$(KLAYOUT) -zz -r flow/lib/stream.py -rd tech_tcl=$(TECH_TCL) \
	  -rd def_file=$(ECO_DIR)/final.def -rd top=$(PNR_BLOCK) -rd out_file=$@,$(ECO_DIR))

# The block's GDS is release 1.3's
.PHONY: gds
gds: eco-gds

check-eco-spares:
	python3 scripts/check_eco_spares.py --spares flow/$(PNR_BLOCK)/spares.csv \
	  $(or $(ECO_SPARES),flow/$(PNR_BLOCK)/eco_spares.csv)

eco-patch: $(ECO_DIR)/eco_placed.odb
eco-route: $(ECO_DIR)/route.odb
eco-gds: $(ECO_DIR)/final.gds
