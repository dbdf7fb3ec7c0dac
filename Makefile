# ossett-sge: synthesis, layout, equivalence and sign-off

LEVEL ?= sge_lane
THREADS ?= 3

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
LIB_DIR := $(BUILD)/lib

.PHONY: all libs synth equiv equiv-synth early ci clean-synth FORCE

all: synth

# Sources, as the level's design JSON lists them
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(1).json $(2))
FROZEN_RTL_FILES = $(wildcard $(call design_list,$(LEVEL),files))

# Revisions dir, spare, key and ready change the ingress RTL by patch series,
# which are applied in order to one copy of the sources for each series.
# Revision spare has dir's function and reads dir's copy and synthesis;
# revision key adds eco/key after eco/dir, and revision ready adds eco/ready
# after both. Derivative tall lays out revision ready's function afresh and
# reads ready's copy and synthesis. Every other revision and level reads the
# frozen RTL as it is.
PATCHED_REVISIONS := dir spare key ready tall
PATCHED_LEVELS := sge_ingress
PATCH_SERIES_dir := dir
PATCH_SERIES_key := dir key
PATCH_SERIES_ready := dir key ready
PATCH_COPY_spare := dir
PATCH_COPY_tall := ready
PATCH_COPY = $(or $(PATCH_COPY_$(REVISION)),$(REVISION))
PATCHED = $(and $(filter $(PATCHED_REVISIONS),$(REVISION)),$(filter $(PATCHED_LEVELS),$(LEVEL)))
PATCH_SOURCE = $(BUILD)/source_$(PATCH_COPY)
RTL_FILES = $(if $(PATCHED),$(addprefix $(PATCH_SOURCE)/,$(FROZEN_RTL_FILES)),$(FROZEN_RTL_FILES))

# Partitions are hardened blocks, so the top is built with them as black boxes.
BLACKBOXES_sge := sge_ingress sge_lane
MACROS_sge_ingress := fakeram_256x128
MACROS_sge_lane := fakeram_256x64 fakeram7_128x64

# Standard cells: SS views, unpacked at run time. RVT and LVT only, so SLVT
# is left to timing repair under the 32% cap.
SYNTH_VT := RVT LVT
CELL_LIB_SOURCES := $(foreach vt,$(SYNTH_VT),$(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*)))
CELL_LIBS := $(addprefix $(LIB_DIR)/,$(patsubst %.gz,%,$(notdir $(CELL_LIB_SOURCES))))
SLVT_LIB_SOURCES := $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*))
SLVT_LIBS := $(addprefix $(LIB_DIR)/,$(patsubst %.gz,%,$(notdir $(SLVT_LIB_SOURCES))))
MACRO_LIBS = $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
       $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
       $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells that synthesis may not use: the platform's bars, flops without a
# rising-edge scan twin, latches, and the scan and clock-gate cells that
# come from the scan swap and the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

libs: $(CELL_LIBS) $(SLVT_LIBS)

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesis
SYNTH_DIR = $(BUILD)/$(LEVEL)/synth$(if $(PATCHED),_$(PATCH_COPY))
SYNTH_NETLIST = $(SYNTH_DIR)/$(LEVEL).v
SYNTH_SDC = $(SYNTH_DIR)/$(LEVEL).sdc
SYNTH_INPUTS = $(RTL_FILES) constraints/$(LEVEL).sdc $(SYNTH_SCRIPT) tools/tools.mk

# The stamp holds a hash of every input and setting, and changes only when
# one of them does, so synthesis reruns on content and not on file times.
$(SYNTH_DIR)/inputs.sha256: $(if $(PATCHED),$(PATCH_SOURCE)/applied) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo '$(BLACKBOXES_$(LEVEL)) $(MACROS_$(LEVEL)) $(SYNTH_VT) $(DONT_USE)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_SDC): constraints/$(LEVEL).sdc
	@mkdir -p $(@D)
	cp $< $@

# Patched sources
# The copy of the RTL is made again only when a patch or a frozen file
# changes its content. A copy is named after its series, so the rule reads
# the series from the stem and not from REVISION.
patch_files = $(foreach series,$(PATCH_SERIES_$(1)),$(sort $(wildcard eco/$(series)/*.patch)))
PATCH_FILES = $(call patch_files,$(PATCH_COPY))

.PRECIOUS: $(BUILD)/source_%/inputs.sha256 $(BUILD)/source_%/applied

$(BUILD)/source_%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(call patch_files,$*)" || { echo "no patch series for source_$*"; exit 1; }
	@{ sha256sum $(call patch_files,$*); find rtl -type f | sort | xargs sha256sum; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/source_%/applied: $(BUILD)/source_%/inputs.sha256
	rm -rf $(@D)/rtl
	cp -r rtl $(@D)
	for patch in $(call patch_files,$*); do patch -s -d $(@D) -p1 < $$patch || exit 1; done
	touch $@

clean-synth:
	rm -rf $(SYNTH_DIR)

# Early sign-off: constraints and taps before routing, on the DEF after global
# placement where CI places the level, else on the synthesized netlist
PLACED_DEF = $(BUILD)/$(LEVEL)/layout/results/asap7/$(LEVEL)/base/3_3_place_gp.def
CI_PLACED := sge_lane
EARLY_INPUT = $(if $(filter $(LEVEL),$(CI_PLACED)),$(PLACED_DEF),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out $(BUILD)/signoff/$(LEVEL).early -j $(THREADS)

# Full sign-off: every level of every revision from its sources to GDS,
# signed off and checked (flow/signoff.mk). Runs outside CI.
SIGNOFF_LEVELS := sge_lane sge_ingress sge
SIGNOFF_RECORD ?= --record
LAYOUT_THREADS ?= 8

# Continuous integration: every step in order, then a count of those passed
SIGNOFF_JOBS ?= $(THREADS)

ci:
	THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/ci_steps.sh

include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include flow/eco.mk
-include flow/signoff.mk
-include flow/spans.mk
