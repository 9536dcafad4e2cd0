# Floorplan, power grid and placement

PNR_THREADS ?= 8
PNR_BLOCK ?= dronero_ore
PNR_DIR ?= build/pnr
TECH_TCL ?= build/tech/tech.tcl
NETLIST ?= build/synth/$(PNR_BLOCK).v
PNR_SDC ?= constraints/func.sdc
PNR_SDC_SOURCES ?= $(PNR_SDC) $(wildcard constraints/*.tcl)
PNR_CHECK_STAGE ?= $(if $(CI),global,place)
CI_PLACED_DB = $(PNR_DIR)/global.odb

PNR_ENV = BLOCK=$(PNR_BLOCK) BLOCK_DIR=flow/$(PNR_BLOCK) PNR_DIR=$(PNR_DIR) \
  TECH_TCL=$(TECH_TCL) NETLIST=$(NETLIST) SDC=$(PNR_SDC)
PNR_OPENROAD = $(PNR_ENV) openroad -exit -no_splash -threads $(PNR_THREADS)
PNR_COMMON = flow/lib/common.tcl flow/$(PNR_BLOCK)/setup.tcl $(TECH_TCL)

# A stage reruns when the content of its inputs changes, not their dates.
# Each .hash file is rewritten only when the digest differs. A third
# argument puts it in another stage folder than PNR_DIR.
define pnr_hash
$(or $(3),$(PNR_DIR))/$(1).hash: $(2) pnr-force
	@mkdir -p $(or $(3),$(PNR_DIR))
	@cat $(2) | sha256sum | cmp -s - $$@ || (cat $(2) | sha256sum > $$@)
endef

$(eval $(call pnr_hash,floorplan,$(PNR_COMMON) $(NETLIST) flow/lib/floorplan.tcl flow/$(PNR_BLOCK)/floorplan.tcl))
$(eval $(call pnr_hash,grid,$(PNR_COMMON) flow/lib/grid.tcl flow/lib/power_wires.tcl))
PNR_SPARES = flow/lib/spares.tcl flow/$(PNR_BLOCK)/spares.tcl flow/$(PNR_BLOCK)/spares.csv
$(eval $(call pnr_hash,place,$(PNR_COMMON) $(PNR_SDC_SOURCES) flow/lib/place.tcl flow/lib/scan.tcl $(PNR_SPARES)))
$(eval $(call pnr_hash,report,$(PNR_COMMON) $(PNR_SDC_SOURCES) flow/lib/report.tcl flow/lib/spares.tcl flow/$(PNR_BLOCK)/spares.tcl))

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.hash
	$(PNR_OPENROAD) flow/lib/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 || (tail -40 $(PNR_DIR)/floorplan.log; exit 1)

$(PNR_DIR)/grid.odb: $(PNR_DIR)/floorplan.odb $(PNR_DIR)/grid.hash
	$(PNR_OPENROAD) flow/lib/grid.tcl > $(PNR_DIR)/grid.log 2>&1 || (tail -40 $(PNR_DIR)/grid.log; exit 1)

$(PNR_DIR)/global.odb: $(PNR_DIR)/grid.odb $(PNR_DIR)/place.hash
	PLACE_STOP=global $(PNR_OPENROAD) flow/lib/place.tcl > $(PNR_DIR)/global.log 2>&1 || (tail -40 $(PNR_DIR)/global.log; exit 1)

$(PNR_DIR)/place.odb: $(PNR_DIR)/grid.odb $(PNR_DIR)/place.hash
	$(PNR_OPENROAD) flow/lib/place.tcl > $(PNR_DIR)/place.log 2>&1 || (tail -40 $(PNR_DIR)/place.log; exit 1)

$(PNR_DIR)/reports/%/passed: $(PNR_DIR)/%.odb $(PNR_DIR)/report.hash
	rm -f $@
	REPORT_STAGE=$* $(PNR_OPENROAD) flow/lib/report.tcl > $(PNR_DIR)/report-$*.log 2>&1 || (tail -40 $(PNR_DIR)/report-$*.log; exit 1)
	touch $@

.PHONY: floorplan grid place check-grid check-floorplan ci-place spares-plan check-spares check-spare-clock \
  pnr-force
floorplan: $(PNR_DIR)/floorplan.odb
grid: $(PNR_DIR)/grid.odb
place: $(PNR_DIR)/reports/place/passed

check-grid: $(PNR_DIR)/grid.odb
	GRID_DB=$< $(PNR_OPENROAD) scripts/check_grid.tcl

# Spares used by a metal-only ECO
# The spare, floorplan and scan shift checks read the used-spare list that
# ECO_SPARES names. With none, as for every stage of a full layout, every
# spare must be unused and off the chains.
ECO_SPARES ?=

# FLOORPLAN_DB names a database of another folder, which must hold its
# build's regions.tcl too.
FLOORPLAN_DB ?= $(PNR_DIR)/$(PNR_CHECK_STAGE).odb
check-floorplan: $(FLOORPLAN_DB)
	ECO_SPARES=$(ECO_SPARES) CHECK_ODB=$< $(PNR_OPENROAD) scripts/check_floorplan.tcl

ci-place: $(PNR_DIR)/reports/global/passed
	ECO_SPARES=$(ECO_SPARES) CHECK_ODB=$(PNR_DIR)/global.odb $(PNR_OPENROAD) scripts/check_floorplan.tcl

# Spare cells
# The list is committed and is made again with spares-plan when the grid
# changes. Both checks read the database SPARES_DB: check-spares at any stage
# from placement on, check-spare-clock a routed one.
SPARES_STAGE ?= place
SPARES_DB ?= $(PNR_DIR)/$(SPARES_STAGE).odb

spares-plan: $(PNR_DIR)/grid.odb
	$(PNR_OPENROAD) scripts/spares_plan.tcl

check-spares:
	ECO_SPARES=$(ECO_SPARES) SPARES_DB=$(SPARES_DB) $(PNR_OPENROAD) scripts/check_spares.tcl

check-spare-clock:
	ECO_SPARES=$(ECO_SPARES) SPARES_DB=$(SPARES_DB) $(PNR_OPENROAD) scripts/check_spare_clock_metal.tcl

pnr-force:
