# Mutant proofs

SBY ?= sby
PYTHON ?= python3
FORMAL_DIR := build/formal
FORMAL_TIMEOUT ?= 300

# Each run names its .sby file, the end it must reach and the run whose copies it takes, if not its own. A
# proof must pass. Every other run must fail on the named assertion, which shows that its miter can see a
# difference.
formal_run = $(eval formal_sby_$1 := $2)$(eval formal_expect_$1 := $3)$(eval formal_copies_$1 := $4)

$(call formal_run,m16,formal/port.sby,pass)
$(call formal_run,m16_bit1,formal/port.sby,control_equal)
$(call formal_run,m28,formal/port.sby,pass)
$(call formal_run,m28_load,formal/port.sby,control_equal)
$(call formal_run,m93,formal/port.sby,pass)
$(call formal_run,m93_short,formal/port.sby,control_equal,m93)
$(call formal_run,m26,formal/port.sby,pass)
$(call formal_run,m26_any_store,formal/port.sby,control_equal,m26)
$(call formal_run,m18_any_store,formal/tracker.sby,ready_equal,m18)

formal_with_m18_any_store := --with rtl/ntx_port.sv

# Grade runs compare rev B's unit with the 1.2 GHz grade's, both from their patched sources. The CRC
# miter (grade_crc) does not close within the time limit and is left out of the target, so the CRC is
# proved by the linearity check below.
$(call formal_run,grade_crc,formal/grade.sby,pass)
$(call formal_run,grade_crc_any_words,formal/grade.sby,crc_equal,grade_crc)
$(call formal_run,grade_port,formal/grade.sby,pass)
$(call formal_run,grade_port_stale_entry,formal/grade.sby,control_equal)

formal_unit_grade_crc := ntx_crc
formal_unit_grade_crc_any_words := ntx_crc
formal_unit_grade_port := ntx_port
formal_unit_grade_port_stale_entry := ntx_port
formal_change_grade_port_stale_entry := --change stale_entry

FORMAL_GRADE_RUNS := grade_crc_any_words grade_port grade_port_stale_entry

# The surviving mutants on the grade's port, with the miters of rev A's runs. The copies are taken from the
# grade's patched source.
$(call formal_run,grade_m17,formal/port.sby,pass)
$(call formal_run,grade_m17_bit1,formal/port.sby,control_equal)
$(call formal_run,grade_m29,formal/port.sby,pass)
$(call formal_run,grade_m29_load,formal/port.sby,control_equal)
$(call formal_run,grade_m93,formal/port.sby,pass)
$(call formal_run,grade_m93_short,formal/port.sby,control_equal,grade_m93)
$(call formal_run,grade_m27,formal/port.sby,pass)
$(call formal_run,grade_m27_any_store,formal/port.sby,control_equal,grade_m27)

FORMAL_GRADE_MUTANT_RUNS := grade_m17 grade_m17_bit1 grade_m29 grade_m29_load grade_m93 grade_m93_short grade_m27 \
  grade_m27_any_store

# The same surviving mutants with eight slots a core, as in the 8-slot derivative, whose port is rev A's. The
# copies are rev A's runs'.
$(call formal_run,s8_m16,formal/port.sby,pass,m16)
$(call formal_run,s8_m16_bit1,formal/port.sby,control_equal,m16_bit1)
$(call formal_run,s8_m93,formal/port.sby,pass,m93)
$(call formal_run,s8_m93_short,formal/port.sby,control_equal,m93)
$(call formal_run,s8_m26,formal/port.sby,pass,m26)

FORMAL_S8_RUNS := s8_m16 s8_m16_bit1 s8_m93 s8_m93_short s8_m26

# The CRC step by linearity, in the simulator. The proof must end with no vector differing, and the run
# with +any_words must report differences on crc_equal.
$(call formal_run,grade_crc_linear,,pass)
$(call formal_run,grade_crc_linear_any_words,,crc_equal)

formal_args_grade_crc_linear_any_words := +any_words

FORMAL_LINEAR_RUNS := grade_crc_linear grade_crc_linear_any_words

FORMAL_RUNS := m16 m16_bit1 m28 m28_load m93 m93_short m26 m26_any_store m18_any_store $(FORMAL_GRADE_RUNS) \
  $(FORMAL_GRADE_MUTANT_RUNS) $(FORMAL_LINEAR_RUNS) $(FORMAL_S8_RUNS)

FORMAL_SOURCES := formal/core_rules.sv formal/formal.mk formal/mutate.py formal/port.sby formal/port_copy.svh \
  formal/port_miter.sv formal/tracker.sby formal/tracker_miter.sv rtl/ntx_port.sv rtl/ntx_slot_tracker.sv

FORMAL_GRADE_SOURCES := formal/core_rules.sv formal/crc_copies.svh formal/formal.mk formal/grade.sby \
  formal/grade_copies.py formal/grade_crc_linear.sv formal/grade_crc_miter.sv formal/grade_port_miter.sv \
  formal/mutate.py formal/port_copy.svh tools/sim.mk

FORMAL_GRADE_MUTANT_SOURCES := formal/core_rules.sv formal/formal.mk formal/mutate.py formal/port.sby \
  formal/port_copy.svh formal/port_miter.sv

# Proofs and failures in SymbiYosys
sby_check_command = $(SBY) -f -d $(FORMAL_DIR)/$* $(formal_sby_$*) $*
sby_check_summary = grep -E 'summary: +(successful|failed assertion)' $(FORMAL_DIR)/$*.log \
  | sed -e 's/^.*summary: */formal $*: /' | awk '!seen[$$0]++'
sby_check_proved = [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(FORMAL_DIR)/$*.log
sby_check_failed = [ $$status -eq 2 ] \
  && grep -qE 'summary: +failed assertion [a-z_]+\.$(formal_expect_$*) ' $(FORMAL_DIR)/$*.log

# Linearity in the simulator. Its line is marked as a sub-make, because make cannot see $(MAKE) behind a
# variable.
linear_check_prefix := +
linear_check_command = $(MAKE) --no-print-directory crc-linear CRC_LINEAR_DIR=$(FORMAL_DIR)/copies/$* \
  CRC_LINEAR_ARGS='$(formal_args_$*)'
linear_check_summary = grep -E '^grade_crc_linear: [0-9]+ settings' $(FORMAL_DIR)/$*.log \
  | sed -e 's/^grade_crc_linear: */formal $*: /'
linear_check_proved = [ $$status -eq 0 ] \
  && grep -qE '^grade_crc_linear: [1-9][0-9]* settings, [1-9][0-9]* vectors compared, 0 vectors' $(FORMAL_DIR)/$*.log
linear_check_failed = [ $$status -ne 0 ] && grep -q '$(formal_expect_$*): ' $(FORMAL_DIR)/$*.log \
  && grep -qE '^grade_crc_linear: .* [1-9][0-9]* vectors differ' $(FORMAL_DIR)/$*.log

# Run one check of the kind given, hold its end to the expected one and mark the run done
define formal_check
@echo "formal $*: expect $(if $(filter pass,$(formal_expect_$*)),a proof,a failure of $(formal_expect_$*))"
$($1_check_prefix)@start=$$(date +%s); status=0; \
	timeout $(FORMAL_TIMEOUT) $($1_check_command) > $(FORMAL_DIR)/$*.log 2>&1 || status=$$?; \
	$($1_check_summary); \
	echo "formal $*: exit status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ '$(formal_expect_$*)' = pass ]; then \
	  $($1_check_proved); \
	else \
	  $($1_check_failed); \
	fi || { echo "formal $*: FAILED, see $(FORMAL_DIR)/$*.log"; exit 1; }
@touch $@
endef

# Write the reference and mutant copies of a run
formal_mutate = $(PYTHON) formal/mutate.py $(or $(formal_copies_$*),$*) $(FORMAL_DIR)/copies/$(or $(formal_copies_$*),$*)

.PHONY: formal

# each proof already runs two solvers
.NOTPARALLEL: formal

formal: $(FORMAL_RUNS:%=$(FORMAL_DIR)/%.ok)
	@echo "formal: $(words $(FORMAL_RUNS)) runs ended as expected"

$(FORMAL_DIR)/%.ok: $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_DIR)
	@rm -f $@
	@test -n "$(formal_sby_$*)" || { echo "formal $*: no such run"; exit 1; }
	@$(formal_mutate) $(formal_with_$*) > $(FORMAL_DIR)/$*.mutate.log
	$(call formal_check,sby)

# The patched sources are written by their own targets, so their content goes into a digest here
$(FORMAL_DIR)/grade_sources.sha256: FORCE | revb-sources revb1200-sources
	$(call write_digest,$(FORMAL_GRADE_SOURCES) $(foreach unit,ntx_crc ntx_port,$(REVB_SRC)/rtl/$(unit).sv \
	  $(REVB1200_SRC)/rtl/$(unit).sv),)

$(FORMAL_GRADE_RUNS:%=$(FORMAL_DIR)/%.ok): $(FORMAL_DIR)/%.ok: $(FORMAL_DIR)/grade_sources.sha256 \
  | revb-sources revb1200-sources
	@rm -f $@
	@$(PYTHON) formal/grade_copies.py $(formal_unit_$*) $(FORMAL_DIR)/copies/$(or $(formal_copies_$*),$*) \
	  --revb $(REVB_SRC)/rtl --grade $(REVB1200_SRC)/rtl $(formal_change_$*) > $(FORMAL_DIR)/$*.copies.log
	$(call formal_check,sby)

$(FORMAL_DIR)/grade_mutant_sources.sha256: FORCE | revb1200-sources
	$(call write_digest,$(FORMAL_GRADE_MUTANT_SOURCES) $(REVB1200_SRC)/rtl/ntx_port.sv,)

$(FORMAL_GRADE_MUTANT_RUNS:%=$(FORMAL_DIR)/%.ok): $(FORMAL_DIR)/%.ok: $(FORMAL_DIR)/grade_mutant_sources.sha256 \
  | revb1200-sources
	@rm -f $@
	@$(formal_mutate) --grade $(REVB1200_SRC)/rtl > $(FORMAL_DIR)/$*.mutate.log
	$(call formal_check,sby)

$(FORMAL_LINEAR_RUNS:%=$(FORMAL_DIR)/%.ok): $(FORMAL_DIR)/%.ok: $(FORMAL_DIR)/grade_sources.sha256 \
  | revb-sources revb1200-sources
	@rm -f $@
	$(call formal_check,linear)
