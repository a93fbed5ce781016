# Synthesis and equivalence rules

# Tools
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TCLSH ?= tclsh
SYNTH_THREADS ?= 4
EQ_THREADS ?= 4
EQ_WALL_S ?= 1800

# Design
SYNTH_TOP := mynah_ntx
RTL_DIR ?= rtl
SYNTH_RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SYNTH_SDC := constraints/mynah_ntx.sdc
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

# Slow-corner views
# The first threshold gives the flip-flops. The SRAM view goes last, because the
# first library sets the time unit.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_VTS := LVT RVT SLVT
synth_lib = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_SS_nldm_$(3)
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(call synth_lib,AO,$(vt),211120.lib.gz) \
  $(call synth_lib,INVBUF,$(vt),220122.lib.gz) \
  $(call synth_lib,OA,$(vt),211120.lib.gz) \
  $(call synth_lib,SEQ,$(vt),220123.lib) \
  $(call synth_lib,SIMPLE,$(vt),211120.lib.gz)) \
  $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
SYNTH_RC := $(ASAP7_DIR)/setRC.tcl

# Cells
# The platform's own exclusions, then every flip-flop without the scan twin
# that the layout flow swaps in, and the flip-flops of the other thresholds.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
  DFFL* DFFASR* DHL* DLL* DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL
SYNTH_LEAK_PRICE := 0.04

SYNTH_SETTINGS := top=$(SYNTH_TOP) dont_use=$(SYNTH_DONT_USE) leak_price=$(SYNTH_LEAK_PRICE)$(if $(CORE_PERIOD), period=$(CORE_PERIOD))

.PHONY: synth eq FORCE

synth: $(SYNTH_NETLIST)

# Rebuild on content, not dates
# The stamp is rewritten only when the hash of the inputs changes, so the
# netlist is redone exactly when an input's content does. Each writer takes a
# file of its own, since sign-offs side by side check the same netlist.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && { $(GATESYN) --version; echo '$(SYNTH_SETTINGS)'; \
	   sha256sum $(SYNTH_RTL) tools/synth.tcl $(SYNTH_SDC) $(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_RC); } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "synth: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(SYNTH_TOP), $(words $(SYNTH_RTL)) RTL files, $(SYNTH_THREADS) threads"
	@rm -rf $@ $(SYNTH_DIR)/stages
	@SYNTH_TOP='$(SYNTH_TOP)' SYNTH_DIR='$(abspath $(SYNTH_DIR))' SYNTH_THREADS='$(SYNTH_THREADS)' \
	  SYNTH_RTL='$(abspath $(SYNTH_RTL))' SYNTH_SDC='$(abspath $(SYNTH_SDC))' \
	  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_RC='$(SYNTH_RC)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; echo "synth: FAILED, see $(SYNTH_DIR)/synth.log"; rm -f $@; exit 1; }
	@cp $(SYNTH_SDC) $(SYNTH_DIR)/$(SYNTH_TOP).sdc
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt.txt

# Equivalence
# The last netlist of the flow is the placed one with stitched chains, and the
# synthesized one until that exists.
EQ_DIR ?= build/eq
EQ_NETLIST ?= $(firstword $(wildcard build/place/$(SYNTH_TOP).place.v) $(SYNTH_NETLIST))
EQ_JOB := tools/eqcheck/$(SYNTH_TOP).job.in
EQ_SETTINGS := netlist=$(EQ_NETLIST) threads=$(EQ_THREADS) wall=$(EQ_WALL_S)

eq: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha256: FORCE $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	@test -f '$(EQ_NETLIST)' || { echo "eq: FAILED, no netlist $(EQ_NETLIST)"; exit 1; }
	@{ $(GATESYN) --version; $(EQCHECK) --version; echo '$(EQ_SETTINGS)'; \
	   find $(SYNTH_DIR)/stages -type f | sort | xargs sha256sum; \
	   sha256sum $(EQ_NETLIST) $(SYNTH_RTL) $(EQ_JOB) tools/eqcheck/remove_output.tcl $(SYNTH_LIBS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eq: inputs changed"; fi

# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the real folder with every input copied one level below.
$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	@rm -f $@
	@echo "eq: $(EQ_NETLIST) against the RTL"
	@set -e; work=$$(realpath $(EQ_DIR)); rm -rf $$work/in $$work/report.json $$work/eqcheck.log $$work/difference.vcd; \
	  mkdir -p $$work/in; \
	  $(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $$work/in/ref.findings -o $$work/in/ref.v $(SYNTH_RTL) > $$work/ref.log 2>&1 \
	    || { tail -20 $$work/ref.log; echo "eq: FAILED, no reference"; exit 1; }; \
	  $(TCLSH) tools/eqcheck/remove_output.tcl $(EQ_NETLIST) $$work/in/net.v $(SYNTH_TOP) scan_out; \
	  cp -r $(SYNTH_DIR)/stages $$work/in/stages; \
	  sed -e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	    -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL@|$(EQ_WALL_S)|' $(EQ_JOB) > $$work/job.yaml; \
	  cd $$work; start=$$(date +%s); status=0; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	  tail -5 run.log; echo "eq: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "eq: FAILED, netlist not proved equal to the RTL"; exit 1; fi
	@touch $@
	@echo "eq: PASSED"

FORCE:
