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

formal_mutant_m18_any_store := m18
formal_with_m18_any_store := --with rtl/ntx_port.sv
formal_sby_m18_any_store := formal/tracker.sby
formal_expect_m18_any_store := ready_equal

FORMAL_RUNS := m16 m16_bit1 m28 m28_load m93 m93_short m18_any_store

FORMAL_SOURCES := formal/core_rules.sv formal/formal.mk formal/mutate.py formal/port.sby formal/port_miter.sv \
  formal/tracker.sby formal/tracker_miter.sv rtl/ntx_port.sv rtl/ntx_slot_tracker.sv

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
	@touch $@
