# Tool bindings: gatesyn for synthesis, laypnr for layout, poppy for
# simulation and eqcheck for equivalence

SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := /usr/local/bin/poppy
EQUIV_EXE := /usr/local/bin/eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

# Synthesis
# The black-box partitions are written with their COLS value (OUT-019),
# which OpenSTA's netlist reader refuses, so the override is taken off.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(CELL_LIBS)
	@echo 'gatesyn $(LEVEL) -> $@'
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_TOP='$(LEVEL)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_CELL_LIBS='$(CELL_LIBS)' \
	SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_LEFS='$(LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE)' SYNTH_BLACKBOXES='$(BLACKBOXES_$(LEVEL))' \
	SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC='constraints/$(LEVEL).sdc' \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	@for box in $(BLACKBOXES_$(LEVEL)); do \
	  sed -E -i "s/^( *$$box) #\(.*\) (u_[a-z0-9_]+ \()$$/\1 \2/" $@; \
	done

# Equivalence
# The placed netlist comes from the DEF after global placement, with the
# scan chains stitched. It is proved with scan_en held at 0 and the scan
# outputs taken off both sides.
EQUIV_LIBS = $(CELL_LIBS) $(MACRO_LIBS)
EQUIV_PLACED_NETLIST = $(BUILD)/equiv/$(LEVEL)/$(LEVEL)_placed.v
EQUIV_LEFS = $(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
EQUIV_RUN = SYNTH_EXE='$(SYNTH_EXE)' EQUIV_EXE='$(EQUIV_EXE)' BLACKBOXES='$(BLACKBOXES_$(LEVEL))' tools/equiv/prove.sh

equiv-synth: $(SYNTH_NETLIST)
	@echo 'eqcheck $(LEVEL) synthesized netlist'
	@$(EQUIV_RUN) $(LEVEL) synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(THREADS) \
	  '$(EQUIV_LIBS)' '' $(RTL_FILES)

$(EQUIV_PLACED_NETLIST): $(PLACED_DEF)
	@mkdir -p $(@D)
	@echo 'laypnr $< -> $@'
	@NETLIST_LEFS='$(EQUIV_LEFS)' NETLIST_DEF='$<' NETLIST_OUT='$@' \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) scripts/placed_netlist.tcl > $(@D)/placed_netlist.log 2>&1 \
	  || { tail -20 $(@D)/placed_netlist.log; exit 1; }

equiv: $(EQUIV_PLACED_NETLIST) $(SYNTH_NETLIST) $(SLVT_LIBS)
	@echo 'eqcheck $(LEVEL) placed netlist'
	@$(EQUIV_RUN) $(LEVEL) placed $(EQUIV_PLACED_NETLIST) $(SYNTH_DIR)/stages $(THREADS) \
	  '$(EQUIV_LIBS) $(SLVT_LIBS)' 'scan_out' $(RTL_FILES)
