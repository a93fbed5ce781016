# Mutant proofs

SBY ?= sby
PYTHON ?= python3
FORMAL_DIR := build/formal
FORMAL_TIMEOUT ?= 300

# Each run names its mutant, its .sby file and the result it must end with. A proof must pass. Every
# other run must fail on the named assertion, which shows that its miter can see a difference.
formal_sby_m16 := formal/port.sby
formal_expect_m16 := pass

formal_sby_m16_bit1 := formal/port.sby
formal_expect_m16_bit1 := control_equal

formal_sby_m28 := formal/port.sby
formal_expect_m28 := pass

formal_sby_m28_load := formal/port.sby
formal_expect_m28_load := control_equal

formal_sby_m93 := formal/port.sby
formal_expect_m93 := pass

formal_mutant_m93_short := m93
formal_sby_m93_short := formal/port.sby
formal_expect_m93_short := control_equal

formal_sby_m26 := formal/port.sby
formal_expect_m26 := pass

formal_mutant_m26_any_store := m26
formal_sby_m26_any_store := formal/port.sby
formal_expect_m26_any_store := control_equal

formal_mutant_m18_any_store := m18
formal_with_m18_any_store := --with rtl/ntx_port.sv
formal_sby_m18_any_store := formal/tracker.sby
formal_expect_m18_any_store := ready_equal

# Grade runs compare rev B's unit with the 1.2 GHz grade's, both from their patched sources. The CRC
# miter (formal_sby_grade_crc) does not close within the time limit and is left out of the target, so the
# CRC is proved by the linearity check below.
formal_unit_grade_crc := ntx_crc
formal_sby_grade_crc := formal/grade.sby
formal_expect_grade_crc := pass

formal_unit_grade_crc_any_words := ntx_crc
formal_copies_grade_crc_any_words := grade_crc
formal_sby_grade_crc_any_words := formal/grade.sby
formal_expect_grade_crc_any_words := crc_equal

formal_unit_grade_port := ntx_port
formal_sby_grade_port := formal/grade.sby
formal_expect_grade_port := pass

formal_unit_grade_port_stale_entry := ntx_port
formal_change_grade_port_stale_entry := --change stale_entry
formal_sby_grade_port_stale_entry := formal/grade.sby
formal_expect_grade_port_stale_entry := control_equal

FORMAL_GRADE_RUNS := grade_crc_any_words grade_port grade_port_stale_entry

# The surviving mutants on the grade's port, with the miters of rev A's runs. The copies are taken from the
# grade's patched source.
formal_sby_grade_m17 := formal/port.sby
formal_expect_grade_m17 := pass

formal_sby_grade_m17_bit1 := formal/port.sby
formal_expect_grade_m17_bit1 := control_equal

formal_sby_grade_m29 := formal/port.sby
formal_expect_grade_m29 := pass

formal_sby_grade_m29_load := formal/port.sby
formal_expect_grade_m29_load := control_equal

formal_sby_grade_m93 := formal/port.sby
formal_expect_grade_m93 := pass

formal_mutant_grade_m93_short := grade_m93
formal_sby_grade_m93_short := formal/port.sby
formal_expect_grade_m93_short := control_equal

formal_sby_grade_m27 := formal/port.sby
formal_expect_grade_m27 := pass

formal_mutant_grade_m27_any_store := grade_m27
formal_sby_grade_m27_any_store := formal/port.sby
formal_expect_grade_m27_any_store := control_equal

FORMAL_GRADE_MUTANT_RUNS := grade_m17 grade_m17_bit1 grade_m29 grade_m29_load grade_m93 grade_m93_short grade_m27 \
  grade_m27_any_store

# The CRC step by linearity, in the simulator. The proof must end with no vector differing, and the run
# with +any_words must report differences on crc_equal.
formal_expect_grade_crc_linear := pass

formal_args_grade_crc_linear_any_words := +any_words
formal_expect_grade_crc_linear_any_words := crc_equal

FORMAL_LINEAR_RUNS := grade_crc_linear grade_crc_linear_any_words

FORMAL_RUNS := m16 m16_bit1 m28 m28_load m93 m93_short m26 m26_any_store m18_any_store $(FORMAL_GRADE_RUNS) \
  $(FORMAL_GRADE_MUTANT_RUNS) $(FORMAL_LINEAR_RUNS)

FORMAL_SOURCES := formal/core_rules.sv formal/formal.mk formal/mutate.py formal/port.sby formal/port_copy.svh \
  formal/port_miter.sv formal/tracker.sby formal/tracker_miter.sv rtl/ntx_port.sv rtl/ntx_slot_tracker.sv

FORMAL_GRADE_SOURCES := formal/core_rules.sv formal/crc_copies.svh formal/formal.mk formal/grade.sby \
  formal/grade_copies.py formal/grade_crc_linear.sv formal/grade_crc_miter.sv formal/grade_port_miter.sv \
  formal/mutate.py formal/port_copy.svh tools/sim.mk

FORMAL_GRADE_MUTANT_SOURCES := formal/core_rules.sv formal/formal.mk formal/mutate.py formal/port.sby \
  formal/port_copy.svh formal/port_miter.sv

# Run one check and hold its end to the expected one
define formal_check
@echo "formal $*: expect $(if $(filter pass,$(formal_expect_$*)),a proof,a failure of $(formal_expect_$*))"
@start=$$(date +%s); status=0; \
	timeout $(FORMAL_TIMEOUT) $(SBY) -f -d $(FORMAL_DIR)/$* $(formal_sby_$*) $* > $(FORMAL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E 'summary: +(successful|failed assertion)' $(FORMAL_DIR)/$*.log | sed -e 's/^.*summary: */formal $*: /' | awk '!seen[$$0]++'; \
	echo "formal $*: exit status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ '$(formal_expect_$*)' = pass ]; then \
	  [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(FORMAL_DIR)/$*.log; \
	else \
	  [ $$status -eq 2 ] && grep -qE 'summary: +failed assertion [a-z_]+\.$(formal_expect_$*) ' $(FORMAL_DIR)/$*.log; \
	fi || { echo "formal $*: FAILED, see $(FORMAL_DIR)/$*.log"; exit 1; }
endef

.PHONY: formal

# each proof already runs two solvers
.NOTPARALLEL: formal

formal: $(FORMAL_RUNS:%=$(FORMAL_DIR)/%.ok)
	@echo "formal: $(words $(FORMAL_RUNS)) runs ended as expected"

$(FORMAL_DIR)/%.ok: $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_DIR)
	@rm -f $@
	@test -n "$(formal_sby_$*)" || { echo "formal $*: no such run"; exit 1; }
	@$(PYTHON) formal/mutate.py $(or $(formal_mutant_$*),$*) $(FORMAL_DIR)/copies/$(or $(formal_mutant_$*),$*) \
	  $(formal_with_$*) > $(FORMAL_DIR)/$*.mutate.log
	$(formal_check)
	@touch $@

# The patched sources are written by their own targets, so their content goes into a digest here
$(FORMAL_DIR)/grade_sources.sha256: FORCE | revb-sources revb1200-sources
	$(call write_digest,$(FORMAL_GRADE_SOURCES) $(foreach unit,ntx_crc ntx_port,$(REVB_SRC)/rtl/$(unit).sv \
	  $(REVB1200_SRC)/rtl/$(unit).sv),)

$(FORMAL_GRADE_RUNS:%=$(FORMAL_DIR)/%.ok): $(FORMAL_DIR)/%.ok: $(FORMAL_DIR)/grade_sources.sha256 \
  | revb-sources revb1200-sources
	@rm -f $@
	@$(PYTHON) formal/grade_copies.py $(formal_unit_$*) $(FORMAL_DIR)/copies/$(or $(formal_copies_$*),$*) \
	  --revb $(REVB_SRC)/rtl --grade $(REVB1200_SRC)/rtl $(formal_change_$*) > $(FORMAL_DIR)/$*.copies.log
	$(formal_check)
	@touch $@

$(FORMAL_DIR)/grade_mutant_sources.sha256: FORCE | revb1200-sources
	$(call write_digest,$(FORMAL_GRADE_MUTANT_SOURCES) $(REVB1200_SRC)/rtl/ntx_port.sv,)

$(FORMAL_GRADE_MUTANT_RUNS:%=$(FORMAL_DIR)/%.ok): $(FORMAL_DIR)/%.ok: $(FORMAL_DIR)/grade_mutant_sources.sha256 \
  | revb1200-sources
	@rm -f $@
	@$(PYTHON) formal/mutate.py $(or $(formal_mutant_$*),$*) $(FORMAL_DIR)/copies/$(or $(formal_mutant_$*),$*) \
	  --grade $(REVB1200_SRC)/rtl > $(FORMAL_DIR)/$*.mutate.log
	$(formal_check)
	@touch $@

# Run the linearity check and hold its end to the expected one
$(FORMAL_LINEAR_RUNS:%=$(FORMAL_DIR)/%.ok): $(FORMAL_DIR)/%.ok: $(FORMAL_DIR)/grade_sources.sha256 \
  | revb-sources revb1200-sources
	@rm -f $@
	@echo "formal $*: expect $(if $(filter pass,$(formal_expect_$*)),a proof,a failure of $(formal_expect_$*))"
	@start=$$(date +%s); status=0; \
	timeout $(FORMAL_TIMEOUT) $(MAKE) --no-print-directory crc-linear CRC_LINEAR_DIR=$(FORMAL_DIR)/copies/$* \
	  CRC_LINEAR_ARGS='$(formal_args_$*)' > $(FORMAL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E '^grade_crc_linear: [0-9]+ settings' $(FORMAL_DIR)/$*.log | sed -e 's/^grade_crc_linear: */formal $*: /'; \
	echo "formal $*: exit status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ '$(formal_expect_$*)' = pass ]; then \
	  [ $$status -eq 0 ] && grep -qE '^grade_crc_linear: [1-9][0-9]* settings, [1-9][0-9]* vectors compared, 0 vectors' \
	    $(FORMAL_DIR)/$*.log; \
	else \
	  [ $$status -ne 0 ] && grep -q '$(formal_expect_$*): ' $(FORMAL_DIR)/$*.log \
	    && grep -qE '^grade_crc_linear: .* [1-9][0-9]* vectors differ' $(FORMAL_DIR)/$*.log; \
	fi || { echo "formal $*: FAILED, see $(FORMAL_DIR)/$*.log"; exit 1; }
	@touch $@
