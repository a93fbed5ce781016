# Place and route with laypnr

LAYPNR ?= laypnr
PNR_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
PNR_SDC ?= constraints/$(DESIGN).sdc
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -n 1)

FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
GRT_DIR := $(BUILD)/grt

# Every stage runs with --no-guess, so that a constraint matching nothing or any other dropped or guessed
# input stops it, and ends by the checks that its hook in tools/pnr_hooks names in the run record.
PNR_ENV = STAGE_DIR=$(@D) DESIGN_NETLIST=$(PNR_NETLIST) DESIGN_SDC=$(PNR_SDC) PNR_HOOKS=tools/pnr_hooks
PNR_RUN = $(PNR_ENV) $(LAYPNR) --no-guess --run-record $(@D)/run_record.json -exit

# run one stage script into its log, print its own lines and the log's tail if it fails
# $(1): stage script, $(2): log name, $(3): further environment
define run_stage
@echo "Running $(2) with $(PNR_VERSION)"
@$(3) $(PNR_RUN) $(1) > $(@D)/$(2).log 2>&1 || { tail -n 25 $(@D)/$(2).log; echo "$(2) failed, see $(@D)/$(2).log"; exit 1; }
@grep -E '^(Stage|Reset|Scan|Pins|Worst)' $(@D)/$(2).log || true
endef

# draw a DEF with openroad, which reads no database of the router
# $(1): DEF, $(2): picture, $(3): further environment
define draw
@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) $(3) $(OPENROAD) -gui -no_init -exit flow/picture.tcl \
    > $(dir $(2))picture.log 2>&1 || { tail -n 20 $(dir $(2))picture.log; exit 1; }
@echo "Picture $(2)"
endef

PNR_COMMON := flow/settings.tcl flow/setup.tcl $(wildcard tools/pnr_hooks/*.tcl) tools/pnr.mk

# floorplan, pins, macros, power grid and scan swap
FLOORPLAN_INPUTS := $(PNR_NETLIST) $(PNR_SDC) $(PNR_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
    flow/pins.tcl flow/power_grid.tcl
FLOORPLAN_OUTPUTS := $(FLOORPLAN_DIR)/$(DESIGN).floorplan.odb $(FLOORPLAN_DIR)/$(DESIGN).floorplan.def

$(FLOORPLAN_DIR)/inputs.sha256: $(PNR_NETLIST) $(PNR_SDC) FORCE
	$(call write_digest,$(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(FLOORPLAN_OUTPUTS) &: $(FLOORPLAN_DIR)/inputs.sha256
	$(call run_stage,flow/floorplan.tcl,floorplan)

# global placement, scan stitch, repair and legal placement
PLACE_INPUTS := $(FLOORPLAN_DIR)/$(DESIGN).floorplan.def $(PNR_SDC) $(PNR_COMMON) flow/place.tcl flow/scan_stitch.tcl \
    flow/place_report.tcl flow/picture.tcl
PLACE_OUTPUTS := $(PLACE_DIR)/$(DESIGN).place.odb $(PLACE_DIR)/$(DESIGN).place.def $(PLACE_DIR)/$(DESIGN).place.v

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_OUTPUTS) FORCE
	$(call write_digest,$(PLACE_INPUTS),$(PNR_VERSION))

$(PLACE_OUTPUTS) &: $(PLACE_DIR)/inputs.sha256
	$(call run_stage,flow/place.tcl,place,PREVIOUS_DB=$(FLOORPLAN_DIR)/$(DESIGN).floorplan.odb)
	@cat $(PLACE_DIR)/summary.rpt
	$(call draw,$(PLACE_DIR)/$(DESIGN).place.def,$(PLACE_DIR)/$(DESIGN).place.png)

# trial global route with the congestion map
GRT_INPUTS := $(PLACE_DIR)/$(DESIGN).place.def $(PNR_SDC) $(PNR_COMMON) flow/global_route.tcl flow/picture.tcl
GRT_OUTPUTS := $(GRT_DIR)/$(DESIGN).grt.odb $(GRT_DIR)/$(DESIGN).grt.def

$(GRT_DIR)/inputs.sha256: $(PLACE_OUTPUTS) FORCE
	$(call write_digest,$(GRT_INPUTS),$(PNR_VERSION))

$(GRT_OUTPUTS) &: $(GRT_DIR)/inputs.sha256
	$(call run_stage,flow/global_route.tcl,global_route,PREVIOUS_DB=$(PLACE_DIR)/$(DESIGN).place.odb)
	$(call draw,$(GRT_DIR)/$(DESIGN).grt.def,$(GRT_DIR)/$(DESIGN).grt.png,PICTURE_CONGESTION=$(GRT_DIR)/congestion.tsv \
	    PICTURE_CONGESTION_PNG=$(GRT_DIR)/congestion.png)

.PHONY: floorplan place grt
floorplan: $(FLOORPLAN_OUTPUTS)
place: $(PLACE_OUTPUTS)
grt: $(GRT_OUTPUTS)
