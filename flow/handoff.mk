# Hand-off views for chip integration, included from the root Makefile

HANDOFF_ALL_REVISIONS := 875 910 1000 dir spare key ready tall

.PHONY: handoff check-handoff $(addprefix handoff-,$(HANDOFF_ALL_REVISIONS)) $(addprefix check-handoff-,$(HANDOFF_ALL_REVISIONS))

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := sge_lane sge_ingress sge
HANDOFF_THREADS ?= 2
HANDOFF_PNR = $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS)

# Inputs of each revision
# The 875 MHz revision is the routed layout, the 910 MHz revision its ECO
# result, the 1 GHz revision the ECO result of that, revision dir the
# patched 1 GHz ingress with the 1 GHz lane and top, revision spare dir's
# levels with spare cells, revision key spare's levels with the key's
# metal-only change in the ingress, and revision ready key's levels with
# its own metal-only change there. Derivative tall is the result of its
# spare stage on its own routed layout in the portrait outline. Parasitics
# come from each revision's own sign-off run.
handoff_layout_875 = $(BUILD)/$(1)/layout/results/asap7/$(1)/base/6_final
handoff_layout_910 = $(BUILD)/$(1)/eco910/$(1)
handoff_layout_1000 = $(BUILD)/$(1)/eco1000/$(1)
handoff_layout_dir = $(BUILD)/$(1)/ecodir/$(1)
handoff_layout_spare = $(BUILD)/$(1)/ecospare/$(1)
handoff_layout_key = $(BUILD)/$(1)/ecokey/$(1)
handoff_layout_ready = $(BUILD)/$(1)/ecoready/$(1)
handoff_layout_tall = $(BUILD)/$(1)/ecotall/$(1)
handoff_signoff_875 = $(BUILD)/signoff/$(1)
handoff_signoff_910 = $(BUILD)/signoff/$(1)_910
handoff_signoff_1000 = $(BUILD)/signoff/$(1)_1000
handoff_signoff_dir = $(BUILD)/signoff/$(1)_dir
handoff_signoff_spare = $(BUILD)/signoff/$(1)_spare
handoff_signoff_key = $(BUILD)/signoff/$(1)_key
handoff_signoff_ready = $(BUILD)/signoff/$(1)_ready
handoff_signoff_tall = $(BUILD)/signoff/$(1)_tall
handoff_constraints_875 = constraints/$(1)
handoff_constraints_910 = constraints/$(1)_910
handoff_constraints_1000 = constraints/$(1)_1000
handoff_constraints_dir = constraints/$(1)_dir
handoff_constraints_spare = constraints/$(1)_spare
handoff_constraints_key = constraints/$(1)_key
handoff_constraints_ready = constraints/$(1)_ready
handoff_constraints_tall = constraints/$(1)_tall

# Layers of each level
# The LEF blocks the routing layers up to MAX_ROUTING_LAYER and the power
# grid above them. The check reads the grid's layers from the level's PDN
# script rather than from the layout that the LEF is written from.
handoff_max_layer = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1)/config.mk)
handoff_pdn_script = $(or $(shell sed -n 's|^export PDN_TCL = $$(FLOW_DIR)/|flow/|p' flow/$(1)/config.mk),\
  $(error no PDN_TCL in flow/$(1)/config.mk))
handoff_grid_layers = $(sort $(shell sed -n 's/^add_pdn_stripe .* -layer \([^ ]*\) .*/\1/p' $(call handoff_pdn_script,$(1))))

handoff_inputs = $(foreach level,$(HANDOFF_LEVELS), \
  $(addprefix $(call handoff_layout_$(1),$(level)),.odb .def .gds .v) \
  $(addprefix $(call handoff_signoff_$(1),$(level))/,report.json parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef) \
  $(addprefix $(call handoff_constraints_$(1),$(level)),.sdc _func.sdc _shift.sdc))

# Revisions
# REVISION=875, 910, 1000, dir, spare, key, ready or tall builds that revision alone and fails when any
# of its inputs is missing. Without it an ECO revision joins as soon as any
# level has its result, so that a half-finished ECO fails here too.
handoff_eco_results = $(wildcard $(foreach level,$(HANDOFF_LEVELS),$(call handoff_layout_$(1),$(level)).odb))
ifneq ($(filter command line environment,$(origin REVISION)),)
HANDOFF_REVISIONS := $(REVISION)
else
HANDOFF_REVISIONS := 875 $(foreach revision,910 1000 dir spare key ready tall,$(if $(call handoff_eco_results,$(revision)),$(revision)))
endif

# Libraries at each corner
handoff_view_SS := slow
handoff_view_TT := typical
handoff_view_FF := fast
handoff_option_SS := --libs-ss
handoff_option_TT := --libs-tt
handoff_option_FF := --libs-ff
handoff_cell_libs = $(foreach vt,RVT LVT SLVT,$(wildcard \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2201*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_211120.lib.gz))
handoff_macro_libs = $(foreach macro,$(shell sed -n 's/^LAYOUT_MACROS = //p' flow/$(1)/config.mk),\
  $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
handoff_block_libs = $(foreach block,$(BLACKBOXES_$(2)),$(HANDOFF_DIR)/$(1)/$(block)/$(block)_$(3).lib)
handoff_libs = $(call handoff_cell_libs,$(3)) $(call handoff_macro_libs,$(2)) \
  $(call handoff_block_libs,$(1),$(2),$(handoff_view_$(3)))

# Views of one level of one revision
# $(1) is the revision and $(2) the level. The SDC of each mode is read on
# the routed layout and written back as plain commands, and the layout-mode
# SDC, without its port drivers, gives the timing views.
define handoff_level
HANDOFF_FILES_$(1) += $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .lef _slow.lib _typical.lib _fast.lib \
  .v _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc)

$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(call handoff_layout_$(1),$(2)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(call handoff_layout_$(1),$(2)).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef: $(call handoff_signoff_$(1),$(2))/parasitics/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(call handoff_layout_$(1),$(2)).odb flow/handoff_lef.tcl flow/abstract_lef.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/work/$(2)
	@echo "hand-off $(1) $(2): LEF"
	@HANDOFF_DESIGN=$(2) HANDOFF_ODB=$$< HANDOFF_WORK=$(HANDOFF_DIR)/$(1)/work/$(2) HANDOFF_OUT=$$@ \
	  HANDOFF_MAX_LAYER=$(call handoff_max_layer,$(2)) $(HANDOFF_PNR) flow/handoff_lef.tcl > $(HANDOFF_DIR)/$(1)/work/$(2)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/work/$(2)/lef.log; exit 1; }

HANDOFF_SDC_INPUTS_$(1)_$(2) = $(call handoff_layout_$(1),$(2)).odb \
  $(foreach corner,SS TT FF,$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).spef \
    $(call handoff_block_libs,$(1),$(2),$(handoff_view_$(corner)))) \
  constraints/$(2).sdc flow/handoff_sdc.tcl
HANDOFF_SDC_ENV_$(1)_$(2) = HANDOFF_DESIGN=$(2) HANDOFF_ODB=$(call handoff_layout_$(1),$(2)).odb \
  $(foreach corner,SS TT FF,HANDOFF_LIBS_$(corner)='$(call handoff_libs,$(1),$(2),$(corner))' \
    HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).spef)

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: $(call handoff_constraints_$(1),$(2))_%.sdc $$(HANDOFF_SDC_INPUTS_$(1)_$(2))
	@mkdir -p $(HANDOFF_DIR)/$(1)/work/$(2)
	@echo "hand-off $(1) $(2): $$* SDC from $$<"
	@$$(HANDOFF_SDC_ENV_$(1)_$(2)) HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  HANDOFF_CLOCK_OUT=$(HANDOFF_DIR)/$(1)/work/$(2)/clock_$$*.txt HANDOFF_PARTITIONS='$(BLACKBOXES_$(2))' \
	  $(HANDOFF_PNR) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/work/$(2)/sdc_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/work/$(2)/sdc_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/work/$(2)/views.sdc: $(call handoff_constraints_$(1),$(2)).sdc $$(HANDOFF_SDC_INPUTS_$(1)_$(2))
	@mkdir -p $$(@D)
	@echo "hand-off $(1) $(2): layout SDC from $$<"
	@$$(HANDOFF_SDC_ENV_$(1)_$(2)) HANDOFF_SDC=$$< HANDOFF_OUT=$$(@D)/layout.sdc HANDOFF_VIEW_OUT=$$@ \
	  $(HANDOFF_PNR) flow/handoff_sdc.tcl > $$(@D)/sdc_layout.log 2>&1 || { tail -20 $$(@D)/sdc_layout.log; exit 1; }

$(foreach corner,SS TT FF,$(eval $(call handoff_view,$(1),$(2),$(corner))))
endef

# Timing view of one corner: $(1) revision, $(2) level, $(3) corner
define handoff_view
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(handoff_view_$(3)).lib: $(HANDOFF_DIR)/$(1)/work/$(2)/views.sdc \
  $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).spef $(call handoff_layout_$(1),$(2)).odb \
  $(call handoff_block_libs,$(1),$(2),$(handoff_view_$(3))) flow/handoff_views.tcl flow/view_period.tcl
	@echo "hand-off $(1) $(2): $(handoff_view_$(3)) Liberty"
	@HANDOFF_DESIGN=$(2) HANDOFF_CORNER=$(handoff_view_$(3)) HANDOFF_ODB=$(call handoff_layout_$(1),$(2)).odb \
	  HANDOFF_LIBS='$(call handoff_libs,$(1),$(2),$(3))' HANDOFF_SDC=$$< \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).spef HANDOFF_OUT=$$@ \
	  $(HANDOFF_PNR) flow/handoff_views.tcl > $(HANDOFF_DIR)/$(1)/work/$(2)/$(handoff_view_$(3)).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/work/$(2)/$(handoff_view_$(3)).log; exit 1; }
endef

$(foreach revision,$(HANDOFF_ALL_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

.PHONY: $(addprefix handoff-files-,$(HANDOFF_ALL_REVISIONS))
$(foreach revision,$(HANDOFF_ALL_REVISIONS),$(eval handoff-files-$(revision): $$(HANDOFF_FILES_$(revision))))

# Checks of the hand-off
# Before anything is built, every input must exist and the sign-off run
# must have read the layout whose parasitics it gave. Afterwards every file
# must be there and every SDC must read back in the timer.
HANDOFF_CHECK = python3 scripts/check_handoff.py

define handoff_inputs_check
	@missing='$(filter-out $(wildcard $(call handoff_inputs,$(1))),$(call handoff_inputs,$(1)))'; \
	if [ -n "$$missing" ]; then \
	  echo "hand-off $(1) MHz: inputs missing:"; for file in $$missing; do echo "  $$file"; done; exit 1; \
	fi
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@$(HANDOFF_CHECK) inputs $(foreach level,$(HANDOFF_LEVELS),--run $(call handoff_signoff_$(1),$(level))/report.json \
	  $(addprefix $(call handoff_layout_$(1),$(level)),.def .gds)) \
	  > $(HANDOFF_DIR)/$(1)/inputs.rpt; status=$$?; cat $(HANDOFF_DIR)/$(1)/inputs.rpt; exit $$status
endef

handoff_outputs_check = $(HANDOFF_CHECK) outputs --dir $(HANDOFF_DIR)/$(1) --levels $(HANDOFF_LEVELS) \
  --jobs $(HANDOFF_THREADS) $(foreach corner,SS TT FF,$(handoff_option_$(corner)) $(call handoff_cell_libs,$(corner)) \
    $(sort $(foreach level,$(HANDOFF_LEVELS),$(call handoff_macro_libs,$(level))))) \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach level,$(HANDOFF_LEVELS), \
    --top-layer $(level) $(call handoff_max_layer,$(level)) --grid-layers $(level) $(call handoff_grid_layers,$(level))) \
  > $(HANDOFF_DIR)/$(1)/check.rpt; status=$$?; cat $(HANDOFF_DIR)/$(1)/check.rpt; exit $$status

$(addprefix handoff-,$(HANDOFF_ALL_REVISIONS)): handoff-%:
	$(call handoff_inputs_check,$*)
	@$(MAKE) --no-print-directory handoff-files-$*
	@$(call handoff_outputs_check,$*)

$(addprefix check-handoff-,$(HANDOFF_ALL_REVISIONS)): check-handoff-%:
	@$(call handoff_outputs_check,$*)

# The README covers every revision whose views stand in the folder.
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
	@$(HANDOFF_CHECK) table --dir $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) --revisions $(HANDOFF_ALL_REVISIONS) \
	  --missing $(foreach revision,910 1000 dir spare key ready tall,'$(revision)=no ECO result in $(call handoff_layout_$(revision),<level>).odb') \
	  > $(HANDOFF_DIR)/README.rst
	@cat $(HANDOFF_DIR)/README.rst

check-handoff: $(addprefix check-handoff-,$(HANDOFF_REVISIONS))
