# Mynah-NTX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := mynah_ntx
BUILD := build
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: grt floorplan-check

# Rewrite a stage's digest only when it changes, so that the stage is redone when the content of its inputs
# or the tool's version changes, and never for file dates alone.
# $(1): input files, $(2): further words, such as the tool's version
define write_digest
@mkdir -p $(@D)
@{ sha256sum $(1) && printf '%s\n' '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@D) changed"; fi
endef

.PHONY: FORCE
FORCE:

include tools/synth.mk
include tools/pnr.mk
include murphi/model.mk

# hold the placed design and the flow's settings to the floorplan and scan targets
.PHONY: floorplan-check
floorplan-check: $(PLACE_DIR)/$(DESIGN).place.def
	CHECK_DEF=$< $(OPENROAD) -no_init -exit checks/floorplan_check.tcl

# synthesis through placement, then the floorplan check
.PHONY: ci-flow
ci-flow: floorplan-check

# sign-off's constraint and tap checks on the placed design
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: signoff-early
signoff-early: $(PLACE_DIR)/$(DESIGN).place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $<

# Run in CI at every landing. Equivalence runs in a make of its own after placement, so that it proves
# the placed netlist with its stitched chains.
.PHONY: ci
ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) ci-flow
	$(MAKE) eq EQ_NETLIST=$(PLACE_DIR)/$(DESIGN).place.v
	$(MAKE) signoff-early

.PHONY: clean-layout
clean-layout:
	rm -rf $(FLOORPLAN_DIR) $(PLACE_DIR) $(GRT_DIR)
