# Simulation and project checks with poppy

POPPY ?= poppy
PYTHON ?= python3
SIM_THREADS ?= 4
CHECK_DIR := $(BUILD)/checks

# Four-state simulation with the kit's cell models. Each check appends its file list and plusargs, so the
# command ends in the file list option.
SIM_RUN = $(POPPY) sim -nospecify --threads $(SIM_THREADS) -f

# The last netlist and layout of the flow, the placed ones until the final ones exist
LAST_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).v) $(PLACE_DIR)/$(DESIGN).place.v)
LAST_DEF ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).def) $(PLACE_DIR)/$(DESIGN).place.def)

.PHONY: scan-shift reset-x vt-census targets crc-linear

# shift a pattern through every chain
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.rpt

scan-shift: $(LAST_NETLIST)
	SIM_RUN='$(SIM_RUN)' SCAN_NETLIST=$(LAST_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(CHECK_DIR)/scan_shift \
	  $(PYTHON) checks/scan_shift.py

# Reset from an unknown state, on the RTL and then on each netlist, each in a folder named after its
# stage, since the netlists share a file name. Only the stitched netlist drives scan_out from the
# chains, so that is where it can be unknown in func mode.
RESET_X_NETLISTS ?= $(SYNTH_NETLIST) $(LAST_NETLIST)

reset-x: $(RESET_X_NETLISTS)
	SIM_RUN='$(SIM_RUN)' RESET_X_DIR=$(CHECK_DIR)/reset_x $(PYTHON) checks/reset_x.py
	for netlist in $(RESET_X_NETLISTS); do \
	  SIM_RUN='$(SIM_RUN)' RESET_X_FILES=$$netlist RESET_X_DIR=$(CHECK_DIR)/reset_x_$$(basename $$(dirname $$netlist)) \
	    $(PYTHON) checks/reset_x.py || exit 1; \
	done

# Threshold voltage mix. The SLVT limit holds for both revisions, so add rev B's layout once it is built.
VT_FILES ?= $(LAST_DEF)

vt-census: $(VT_FILES)
	$(PYTHON) checks/vt_census.py $(VT_FILES)

# targets that sign-off does not measure
TARGETS_CLOCK_TREE ?= $(BUILD)/cts/clock_tree.rpt
TARGETS_FIGURES ?= $(BUILD)/signoff/$(DESIGN)/report.json

targets:
	OPENROAD=$(OPENROAD) TARGETS_DEF='$(VT_FILES)' TARGETS_CLOCK_TREE='$(TARGETS_CLOCK_TREE)' \
	  TARGETS_FIGURES='$(TARGETS_FIGURES)' TARGETS_DIR=$(CHECK_DIR)/targets $(PYTHON) checks/targets.py

# The grade's CRC step against rev B's by linearity, on copies of both. With CRC_LINEAR_ARGS=+any_words the
# flit words beyond the count are set too, and the run must fail.
CRC_LINEAR_DIR ?= $(BUILD)/formal/copies/grade_crc_linear
CRC_LINEAR_ARGS ?=

crc-linear: | revb-sources revb1200-sources
	$(PYTHON) formal/grade_copies.py ntx_crc $(CRC_LINEAR_DIR) --revb $(REVB_SRC)/rtl --grade $(REVB1200_SRC)/rtl
	printf '%s\n' $(CRC_LINEAR_DIR)/ntx_crc_revb.sv $(CRC_LINEAR_DIR)/ntx_crc_grade.sv formal/grade_crc_linear.sv \
	  > $(CRC_LINEAR_DIR)/files.f
	$(SIM_RUN) $(CRC_LINEAR_DIR)/files.f --top grade_crc_linear $(CRC_LINEAR_ARGS)
