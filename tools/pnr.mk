# Place and route with laypnr

LAYPNR ?= laypnr
PNR_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
PNR_SDC ?= constraints/$(DESIGN).sdc
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -n 1)
# The grade's period joins every stage's digest, since the constraints read it from the environment.
PNR_WORDS := $(PNR_VERSION)$(if $(CORE_PERIOD), period=$(CORE_PERIOD))

FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
GRT_DIR := $(BUILD)/grt
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views

# Every stage runs with --no-guess, so that a constraint matching nothing or any other dropped or guessed
# input stops it, and ends by the checks that its hook in tools/pnr_hooks names in the run record.
PNR_ENV = STAGE_DIR=$(@D) DESIGN_NETLIST=$(PNR_NETLIST) DESIGN_SDC=$(PNR_SDC) PNR_HOOKS=tools/pnr_hooks
PNR_RUN = $(PNR_ENV) $(LAYPNR) --no-guess --run-record $(@D)/run_record.json -exit

# run one stage script into its log, print its own lines and the log's tail if it fails
# $(1): stage script, $(2): log name, $(3): further environment
define run_stage
@echo "Running $(2) with $(PNR_VERSION)"
@$(3) $(PNR_RUN) $(1) > $(@D)/$(2).log 2>&1 || { tail -n 25 $(@D)/$(2).log; echo "$(2) failed, see $(@D)/$(2).log"; exit 1; }
@grep -E '^(Stage|Reset|Scan|Pins|Port|Worst|Clock|SRAM|Largest|Standard|Antenna|ECO|Views|Reused|Netlist|Spares|Metal)' $(@D)/$(2).log || true
endef

# draw a DEF with openroad, which reads no database of the router
# $(1): DEF, $(2): picture, $(3): further environment
define draw
@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) $(3) $(OPENROAD) -gui -no_init -exit flow/picture.tcl \
    > $(dir $(2))picture.log 2>&1 || { tail -n 20 $(dir $(2))picture.log; exit 1; }
@echo "Picture $(2)"
endef

PNR_COMMON := flow/settings.tcl $(FLOW_GRADE) flow/setup.tcl $(wildcard tools/pnr_hooks/*.tcl) tools/pnr.mk

# Floorplan, pins, macros, power grid and scan swap. With FLOORPLAN_START, an earlier revision's floorplan
# database instead, which takes on the new netlist and keeps its outline, pins, macros, taps and grid.
FLOORPLAN_START ?=
FLOORPLAN_SCRIPT := $(if $(FLOORPLAN_START),flow/floorplan_reuse.tcl,flow/floorplan.tcl)
FLOORPLAN_INPUTS := $(PNR_NETLIST) $(PNR_SDC) $(PNR_COMMON) $(FLOORPLAN_SCRIPT) flow/scan_swap.tcl flow/macros.tcl \
    flow/pins.tcl flow/power_grid.tcl $(FLOORPLAN_START:.odb=.def)
FLOORPLAN_OUTPUTS := $(FLOORPLAN_DIR)/$(DESIGN).floorplan.odb $(FLOORPLAN_DIR)/$(DESIGN).floorplan.def

$(FLOORPLAN_DIR)/inputs.sha256: $(PNR_NETLIST) $(PNR_SDC) $(FLOORPLAN_START) FORCE
	$(call write_digest,$(FLOORPLAN_INPUTS),$(PNR_WORDS))

$(FLOORPLAN_OUTPUTS) &: $(FLOORPLAN_DIR)/inputs.sha256
	$(call run_stage,$(FLOORPLAN_SCRIPT),floorplan,$(if $(FLOORPLAN_START),PREVIOUS_DB=$(FLOORPLAN_START)))

# global placement, scan stitch, repair and legal placement
PLACE_INPUTS := $(FLOORPLAN_DIR)/$(DESIGN).floorplan.def $(PNR_SDC) $(PNR_COMMON) flow/place.tcl flow/scan_stitch.tcl \
    flow/spares.tcl flow/spare_units.tcl flow/place_report.tcl flow/picture.tcl
PLACE_OUTPUTS := $(PLACE_DIR)/$(DESIGN).place.odb $(PLACE_DIR)/$(DESIGN).place.def $(PLACE_DIR)/$(DESIGN).place.v

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_OUTPUTS) FORCE
	$(call write_digest,$(PLACE_INPUTS),$(PNR_WORDS))

$(PLACE_OUTPUTS) &: $(PLACE_DIR)/inputs.sha256
	$(call run_stage,flow/place.tcl,place,PREVIOUS_DB=$(FLOORPLAN_DIR)/$(DESIGN).floorplan.odb)
	@cat $(PLACE_DIR)/summary.rpt
	$(call draw,$(PLACE_DIR)/$(DESIGN).place.def,$(PLACE_DIR)/$(DESIGN).place.png)

# trial global route with the congestion map
GRT_INPUTS := $(PLACE_DIR)/$(DESIGN).place.def $(PNR_SDC) $(PNR_COMMON) flow/global_route.tcl flow/picture.tcl
GRT_OUTPUTS := $(GRT_DIR)/$(DESIGN).grt.odb $(GRT_DIR)/$(DESIGN).grt.def

$(GRT_DIR)/inputs.sha256: $(PLACE_OUTPUTS) FORCE
	$(call write_digest,$(GRT_INPUTS),$(PNR_WORDS))

$(GRT_OUTPUTS) &: $(GRT_DIR)/inputs.sha256
	$(call run_stage,flow/global_route.tcl,global_route,PREVIOUS_DB=$(PLACE_DIR)/$(DESIGN).place.odb)
	$(call draw,$(GRT_DIR)/$(DESIGN).grt.def,$(GRT_DIR)/$(DESIGN).grt.png,PICTURE_CONGESTION=$(GRT_DIR)/congestion.tsv \
	    PICTURE_CONGESTION_PNG=$(GRT_DIR)/congestion.png)

.PHONY: floorplan place grt
floorplan: $(FLOORPLAN_OUTPUTS)
place: $(PLACE_OUTPUTS)
grt: $(GRT_OUTPUTS)

# clock tree, with timing repair at all corners
CTS_INPUTS := $(PLACE_DIR)/$(DESIGN).place.def $(PNR_SDC) $(PNR_COMMON) flow/corners.tcl flow/cts.tcl \
    flow/cts_report.tcl
CTS_OUTPUTS := $(CTS_DIR)/$(DESIGN).cts.odb $(CTS_DIR)/$(DESIGN).cts.def

$(CTS_DIR)/inputs.sha256: $(PLACE_OUTPUTS) FORCE
	$(call write_digest,$(CTS_INPUTS),$(PNR_WORDS))

$(CTS_OUTPUTS) &: $(CTS_DIR)/inputs.sha256
	$(call run_stage,flow/cts.tcl,cts,PREVIOUS_DB=$(PLACE_DIR)/$(DESIGN).place.odb)

# global route with repair, then detailed route, which takes most of the flow's time
ROUTE_INPUTS := $(CTS_DIR)/$(DESIGN).cts.def $(PNR_SDC) $(PNR_COMMON) flow/corners.tcl flow/route.tcl
ROUTE_OUTPUTS := $(ROUTE_DIR)/$(DESIGN).route.odb $(ROUTE_DIR)/$(DESIGN).route.def

$(ROUTE_DIR)/inputs.sha256: $(CTS_OUTPUTS) FORCE
	$(call write_digest,$(ROUTE_INPUTS),$(PNR_WORDS))

$(ROUTE_OUTPUTS) &: $(ROUTE_DIR)/inputs.sha256
	$(call run_stage,flow/route.tcl,route,PREVIOUS_DB=$(CTS_DIR)/$(DESIGN).cts.odb)

# repair of what the route left, on extracted parasitics
ECO_INPUTS := $(ROUTE_DIR)/$(DESIGN).route.def $(PNR_SDC) $(PNR_COMMON) flow/corners.tcl flow/eco.tcl
ECO_OUTPUTS := $(ECO_DIR)/$(DESIGN).eco.odb $(ECO_DIR)/$(DESIGN).eco.def

$(ECO_DIR)/inputs.sha256: $(ROUTE_OUTPUTS) FORCE
	$(call write_digest,$(ECO_INPUTS),$(PNR_WORDS))

$(ECO_OUTPUTS) &: $(ECO_DIR)/inputs.sha256
	$(call run_stage,flow/eco.tcl,eco,PREVIOUS_DB=$(ROUTE_DIR)/$(DESIGN).route.odb)

FINAL_OUTPUTS := $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v

# With METAL_ECO_BASE, the final database is an earlier revision's final one with the change in
# METAL_ECO_CHANGE made on its spare cells and routed in the metal alone.
METAL_ECO_BASE ?=
METAL_ECO_CHANGE ?=
ifeq ($(METAL_ECO_BASE),)
# fill, final database, DEF and netlist, and a picture of the routed block
FINAL_INPUTS := $(ECO_DIR)/$(DESIGN).eco.def $(PNR_SDC) $(PNR_COMMON) flow/corners.tcl flow/finish.tcl flow/picture.tcl

$(FINAL_DIR)/inputs.sha256: $(ECO_OUTPUTS) FORCE
	$(call write_digest,$(FINAL_INPUTS),$(PNR_WORDS))

$(FINAL_OUTPUTS) &: $(FINAL_DIR)/inputs.sha256
	$(call run_stage,flow/finish.tcl,final,PREVIOUS_DB=$(ECO_DIR)/$(DESIGN).eco.odb)
	$(call draw,$(FINAL_DIR)/$(DESIGN).def,$(FINAL_DIR)/$(DESIGN).png,PICTURE_WIRES=1)
else
FINAL_INPUTS := $(METAL_ECO_BASE:.odb=.def) $(PNR_SDC) $(PNR_COMMON) flow/corners.tcl flow/metal_eco.tcl \
    $(METAL_ECO_CHANGE) flow/picture.tcl

$(FINAL_DIR)/inputs.sha256: $(METAL_ECO_BASE) FORCE
	$(call write_digest,$(FINAL_INPUTS),$(PNR_WORDS))

$(FINAL_OUTPUTS) &: $(FINAL_DIR)/inputs.sha256
	$(call run_stage,flow/metal_eco.tcl,final,PREVIOUS_DB=$(METAL_ECO_BASE) METAL_ECO_CHANGE=$(METAL_ECO_CHANGE))
	$(call draw,$(FINAL_DIR)/$(DESIGN).def,$(FINAL_DIR)/$(DESIGN).png,PICTURE_WIRES=1)
endif

.PHONY: cts route eco final
cts: $(CTS_OUTPUTS)
route: $(ROUTE_OUTPUTS)
eco: $(ECO_OUTPUTS)
final: $(FINAL_OUTPUTS)

# Hand-off views: the abstract and the parasitics in one session, then a timing model for each corner
# in a session of its own, from an SDC without driving cells.
VIEW_OUT := $(VIEWS_DIR)/$(DESIGN)
VIEW_CORNERS := slow:SS typical:TT fast:FF
VIEW_RUN = PREVIOUS_DB=$(FINAL_DIR)/$(DESIGN).odb VIEW_DIR=$(VIEW_OUT) VIEW_SDC=$(VIEW_SDC) SIGNOFF_MODE=func \
    PNR_HOOKS=tools/pnr_hooks $(LAYPNR) --no-guess -exit flow/views.tcl

$(VIEWS_DIR)/inputs.sha256: $(FINAL_OUTPUTS) FORCE
	$(call write_digest,$(FINAL_DIR)/$(DESIGN).def $(PNR_SDC) flow/settings.tcl $(FLOW_GRADE) flow/views.tcl tools/pnr.mk,$(PNR_WORDS))

$(VIEW_OUT)/$(DESIGN).lef $(VIEW_OUT)/$(DESIGN).spef &: $(VIEWS_DIR)/inputs.sha256
	@mkdir -p $(VIEW_OUT)
	@echo "Running the abstract and parasitics with $(PNR_VERSION)"
	@VIEW_CORNER=abstract $(VIEW_RUN) > $(VIEWS_DIR)/abstract.log 2>&1 \
	    || { tail -n 25 $(VIEWS_DIR)/abstract.log; echo "views failed, see $(VIEWS_DIR)/abstract.log"; exit 1; }
	@grep -E '^Views' $(VIEWS_DIR)/abstract.log

define view_rule
$(VIEW_OUT)/$(DESIGN)_$(2).lib: $(VIEW_OUT)/$(DESIGN).spef $(VIEW_SDC)
	@echo "Running the $(1) timing model with $(PNR_VERSION)"
	@VIEW_CORNER=$(1) $(VIEW_RUN) > $(VIEWS_DIR)/$(1).log 2>&1 \
	    || { tail -n 25 $(VIEWS_DIR)/$(1).log; echo "views failed, see $(VIEWS_DIR)/$(1).log"; exit 1; }
	@grep -E '^Views' $(VIEWS_DIR)/$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/$(DESIGN)_$(word 2,$(subst :, ,$(corner))).lib)
