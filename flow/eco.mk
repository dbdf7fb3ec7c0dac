# Timing ECO rounds on the routed layout, included from the root Makefile

.PHONY: eco eco-partitions eco-rounds eco-views eco-report

# make eco LEVEL=... REVISION=910 runs the rounds of that revision. Results go
# to ECO_ROOT/LEVEL/ecoREVISION, where ECO_ROOT is build/ unless it is set.
# The 910 MHz revision starts from the routed 875 MHz layout, and the 1 GHz
# revision (REVISION=1000) from the 910 MHz result, the released database.
# Revision dir patches the 1 GHz ingress in its first round and repairs
# timing in the second, and takes the lanes and the top as they are.
ECO_ROUNDS_dir := 2
ECO_ROUNDS_spare := 2
ECO_ROUNDS_key := 1
ECO_ROUNDS_ready := 1
ECO_ROUNDS_tall := 2
ECO_ROUNDS ?= $(or $(ECO_ROUNDS_$(REVISION)),2)
ECO_THREADS ?= 4
ECO_ROOT ?= $(BUILD)
eco_dir = $(ECO_ROOT)/$(1)/eco$(REVISION)
ECO_DIR = $(call eco_dir,$(LEVEL))
ECO_LAST = $(ECO_DIR)/round$(ECO_ROUNDS)

# Limits of every round, counted against the revision's start
ECO_BUFFER_PCT := 2
ECO_SLVT_CAP := 32
ECO_MAX_MOVE := 5

# Repair targets
# The round's own extraction reads hold at the fast corner a few ps under
# what the repair aimed at, and flat timing reads hold inside a partition
# 4 to 6 ps worse than the partition alone, so hold is repaired to 10 ps.
# At 1 GHz flat timing takes the top's input budgets from a register about
# 24 ps later than the top alone does, so the top repairs setup to 35 ps.
ECO_SETUP_MARGIN_sge_1000 := 35
# Derivative tall's spare stage and the timing round after it keep the
# layout's repair margins (flow/common.mk).
ECO_SETUP_MARGIN_tall := 50
ECO_HOLD_MARGIN_tall := 15
ECO_SETUP_MARGIN ?= $(or $(ECO_SETUP_MARGIN_$(LEVEL)_$(REVISION)),$(ECO_SETUP_MARGIN_$(REVISION)),10)
ECO_HOLD_MARGIN ?= $(or $(ECO_HOLD_MARGIN_$(REVISION)),10)
ECO_UTILIZATION_ROOM ?= 2

# Start: the routed layout, or the ECO result of the revision before, and
# its signed-off parasitics
ECO_FROM_1000 := 910
ECO_FROM_dir := 1000
ECO_FROM_spare := dir
ECO_FROM_key := spare
ECO_FROM_ready := key
ECO_FROM = $(ECO_FROM_$(REVISION))
ECO_START_DB = $(if $(ECO_FROM),$(ECO_ROOT)/$(LEVEL)/eco$(ECO_FROM)/$(LEVEL).odb,$(LAYOUT_RESULTS)/6_final.odb)
ECO_START_SPEF = $(BUILD)/signoff/$(LEVEL)$(if $(ECO_FROM),_$(ECO_FROM))/parasitics
# Derivative tall starts from its own routed layout, not from a signed-off
# revision, so its first round reads the layout's extraction at both
# corners, as every later round reads its round's.
ECO_START_SLOW = $(if $(filter tall,$(REVISION)),$(LAYOUT_RESULTS)/6_final.spef,$(ECO_START_SPEF)/SS.spef)
ECO_START_FAST = $(if $(filter tall,$(REVISION)),$(LAYOUT_RESULTS)/6_final.spef,$(ECO_START_SPEF)/FF.spef)
ECO_SDC = constraints/$(LEVEL)_$(REVISION).sdc

# Libraries
# SLVT joins the thresholds of the layout, for swaps under the cap.
ECO_VT := RVT LVT SLVT
eco_cell_libs = $(foreach vt,$(ECO_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2201*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_211120.lib.gz))
ECO_MACROS = $(shell sed -n 's/^LAYOUT_MACROS = //p' flow/$(LAYOUT_NAME)/config.mk)
ECO_MACRO_LIBS = $(foreach macro,$(ECO_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ECO_SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The top times its partitions with their own revised views.
ECO_PARTITIONS_sge := sge_ingress sge_lane
ECO_PARTITIONS = $(ECO_PARTITIONS_$(LEVEL))
eco_views = $(foreach part,$(ECO_PARTITIONS),$(call eco_dir,$(part))/views/$(part)_$(1).lib)
ECO_LIBS_slow = $(call eco_cell_libs,SS) $(ECO_MACRO_LIBS) $(call eco_views,slow)
ECO_LIBS_fast = $(call eco_cell_libs,FF) $(ECO_MACRO_LIBS) $(call eco_views,fast)
ECO_LIBS_typical = $(call eco_cell_libs,TT) $(ECO_MACRO_LIBS)
ECO_PARTITION_LEFS = $(foreach part,$(ECO_PARTITIONS),$(call eco_dir,$(part))/views/$(part).lef)
ECO_PARTITION_GDS = $(foreach part,$(ECO_PARTITIONS),$(call eco_dir,$(part))/$(part).gds)

# Cells the repair may not use, as in the layout, and the layout's fill
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Resizing may pick an SLVT cell, whose neighbours then need SLVT fill.
ECO_FILL_CELLS := $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

ECO_MAX_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(LAYOUT_NAME)/config.mk)
ECO_MIN_LAYER = $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/common.mk)

# Settings that the stamps follow besides the files
ECO_SETTINGS = $(ECO_BUFFER_PCT) $(ECO_SLVT_CAP) $(ECO_MAX_MOVE) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
  $(ECO_UTILIZATION_ROOM) $(ECO_DONT_USE) $(ECO_FILL_CELLS) $(ECO_MIN_LAYER) $(ECO_MAX_LAYER)
ECO_SCRIPTS = flow/eco.mk flow/eco.tcl flow/eco_util.tcl flow/stage_report.tcl flow/flow_util.tcl \
  $(ECO_PATCH_SCRIPTS_$(REVISION))

# Netlist patches
# A revision's first round may be a netlist patch, a script in eco/REVISION
# that the patch stage sources. The proofs of every round then read the
# RTL with that revision's patches (eco/REVISION/*.patch) applied.
ECO_NETLIST_PATCH_dir := eco/dir/direction.tcl
ECO_PATCH_SCRIPTS_dir := flow/eco_patch.tcl $(ECO_NETLIST_PATCH_dir)
ECO_STAGE_dir := flow/eco_patch.tcl
eco_script = $(if $(and $(filter 1,$(1)),$(ECO_NETLIST_PATCH_$(REVISION))),$(ECO_STAGE_$(REVISION)),flow/eco.tcl)

# Revision spare puts spare cells into every level by the same stage, with
# the level's clusters in flow/LEVEL/spares.tcl.
ECO_NETLIST_PATCH_spare := flow/spare_cells.tcl
ECO_STAGE_spare := flow/eco_patch.tcl
ECO_PATCH_SCRIPTS_spare = flow/eco_patch.tcl $(ECO_NETLIST_PATCH_spare) flow/$(LEVEL)/spares.tcl

# Derivative tall puts its spare cells in by the same stage on its routed
# layout, with clusters from its own floorplan in flow/LEVEL_tall/spares.tcl.
ECO_NETLIST_PATCH_tall := flow/spare_cells.tcl
ECO_STAGE_tall := flow/eco_patch.tcl
ECO_PATCH_SCRIPTS_tall = flow/eco_patch.tcl $(ECO_NETLIST_PATCH_tall) flow/$(LEVEL)_tall/spares.tcl
ECO_SPARES_tall = flow/$(LEVEL)_tall/spares.tcl

# Revision key rewires spares of revision spare's ingress in its one round:
# no cell is added, removed, resized or moved, so no timing round follows.
ECO_NETLIST_PATCH_key := eco/key/metal.tcl
ECO_STAGE_key := flow/eco_metal.tcl
ECO_PATCH_SCRIPTS_key := flow/eco_metal.tcl $(ECO_NETLIST_PATCH_key)

# Revision ready rewires spares of revision key's ingress in the same way.
ECO_NETLIST_PATCH_ready := eco/ready/metal.tcl
ECO_STAGE_ready := flow/eco_metal.tcl
ECO_PATCH_SCRIPTS_ready := flow/eco_metal.tcl $(ECO_NETLIST_PATCH_ready)

# Scan chains
# A netlist patch may stitch flops into the chains, so each level reads the
# chain list of the last revision before it that patched the level, and the
# layout's own list where none did. Revision ready adds no flop, so its
# ingress reads revision key's list.
ECO_PATCHED_LEVELS_dir := sge_ingress
ECO_PATCHED_LEVELS_spare := sge_lane sge_ingress sge
ECO_PATCHED_LEVELS_key := sge_ingress
ECO_PATCHED_LEVELS_tall := sge_lane sge_ingress sge
eco_chains = $(if $(2),$(if $(filter $(1),$(ECO_PATCHED_LEVELS_$(2))),$(ECO_ROOT)/$(1)/eco$(2)/round1/scan_chains.txt,$(call eco_chains,$(1),$(ECO_FROM_$(2)))),$(BUILD)/$(1)$(LAYOUT_SUFFIX)/layout/results/asap7/$(1)$(LAYOUT_SUFFIX)/base/scan_chains.txt)
ECO_SCAN_CHAINS = $(call eco_chains,$(LEVEL),$(ECO_FROM))

# Start copy
# The routed layout and the parasitics from its sign-off, copied once their
# content changes.
$(ECO_DIR)/round0/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -f $(ECO_SDC) || { echo "no constraints $(ECO_SDC) for revision $(REVISION)"; exit 1; }
	@test -f $(ECO_START_DB) || { echo "no start layout $(ECO_START_DB): run make $(if $(ECO_FROM),eco LEVEL=$(LEVEL) REVISION=$(ECO_FROM),layout LEVEL=$(LEVEL))"; exit 1; }
	@test -f $(ECO_START_SLOW) -a -f $(ECO_START_FAST) \
	  || { echo "no parasitics $(ECO_START_SLOW) and $(ECO_START_FAST): run the level's sign-off"; exit 1; }
	@test $(ECO_START_SLOW) -nt $(ECO_START_DB) -o $(ECO_START_SLOW) -ef $(LAYOUT_RESULTS)/6_final.spef \
	  || { echo "parasitics in $(ECO_START_SPEF) are older than $(ECO_START_DB): run the level's sign-off again"; exit 1; }
	@test $(ECO_START_FAST) -nt $(ECO_START_DB) -o $(ECO_START_FAST) -ef $(LAYOUT_RESULTS)/6_final.spef \
	  || { echo "parasitics in $(ECO_START_SPEF) are older than $(ECO_START_DB): run the level's sign-off again"; exit 1; }
	@sha256sum $(ECO_START_DB) $(ECO_START_SLOW) $(ECO_START_FAST) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_DIR)/round0/6_final.odb: $(ECO_DIR)/round0/inputs.sha256
	cp $(ECO_START_SLOW) $(@D)/slow.spef
	cp $(ECO_START_FAST) $(@D)/fast.spef
	cp $(ECO_START_DB) $@

eco_spef = $(if $(filter 0,$(1)),$(ECO_DIR)/round0/$(2).spef,$(ECO_DIR)/round$(1)/6_final.spef)

# Rounds
# Round N starts from round N-1. Each round writes its layout, its GDS
# through the flow's merge and a proof against the RTL.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(LAYOUT_NAME)/config.mk) \
  LAYOUT_SYNTH_DIR=$(abspath $(SYNTH_DIR)) LAYOUT_VIEWS=$(abspath $(BUILD)) \
  ASAP7_USE_VT='$(ECO_VT)' \
  $(if $(ECO_PARTITIONS),ADDITIONAL_LEFS='$(abspath $(ECO_PARTITION_LEFS)) $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)' \
    ADDITIONAL_GDS='$(abspath $(ECO_PARTITION_GDS))')

define eco_round
$(ECO_DIR)/round$(1)/inputs.sha256: $(ECO_DIR)/round$(2)/6_final.odb $(if $(ECO_PARTITIONS),eco-partitions) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(ECO_SCRIPTS) $$(ECO_SDC) $$< $$(call eco_spef,$(2),slow) $$(call eco_spef,$(2),fast) \
	    $$(ECO_LIBS_slow) $$(ECO_LIBS_fast); echo '$$(ECO_SETTINGS)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# The round writes its DEF, netlist and parasitics with the database.
$(ECO_DIR)/round$(1)/6_final.def $(ECO_DIR)/round$(1)/6_final.v $(ECO_DIR)/round$(1)/6_final.spef: $(ECO_DIR)/round$(1)/6_final.odb ;

$(ECO_DIR)/round$(1)/6_final.odb: $(ECO_DIR)/round$(1)/inputs.sha256
	@echo "ECO $$(LEVEL) round $(1)"
	@rm -f $$@
	@ECO_DESIGN=$$(LEVEL) ECO_ROUND=$(1) ECO_OUT=$$(@D) ECO_DB=$$(ECO_DIR)/round$(2)/6_final.odb \
	ECO_SPEF_SLOW=$$(call eco_spef,$(2),slow) ECO_SPEF_FAST=$$(call eco_spef,$(2),fast) \
	ECO_BASE=$$(ECO_DIR)/round1/base_cells.tsv ECO_SDC=$$(ECO_SDC) \
	ECO_LIBS_SLOW='$$(ECO_LIBS_slow)' ECO_LIBS_FAST='$$(ECO_LIBS_fast)' ECO_LEFS='$$(ECO_SLVT_LEF)' \
	ECO_DONT_USE='$$(ECO_DONT_USE)' ECO_FILL_CELLS='$$(ECO_FILL_CELLS)' PLATFORM_DIR=$$(PLATFORM_DIR) \
	ECO_RCX_RULES=$$(PLATFORM_DIR)/rcx_patterns.rules ECO_ROUTE_ITERATIONS=30 \
	ECO_MIN_LAYER=$$(ECO_MIN_LAYER) ECO_MAX_LAYER=$$(ECO_MAX_LAYER) ECO_MIN_CLOCK_LAYER=M4 \
	ECO_BUFFER_PCT=$$(ECO_BUFFER_PCT) ECO_SLVT_CAP=$$(ECO_SLVT_CAP) ECO_MAX_MOVE=$$(ECO_MAX_MOVE) \
	ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) ECO_UTILIZATION_ROOM=$$(ECO_UTILIZATION_ROOM) \
	$$(if $$(ECO_SPARES_$$(REVISION)),ECO_SPARES=$$(ECO_SPARES_$$(REVISION))) \
	$$(if $$(ECO_NETLIST_PATCH_$$(REVISION)),ECO_NETLIST_PATCH=$$(ECO_NETLIST_PATCH_$$(REVISION)) \
	  ECO_SCAN_CHAINS=$$(ECO_SCAN_CHAINS)) \
	  $$(PNR_EXE) -exit -no_init -threads $$(ECO_THREADS) $$(call eco_script,$(1)) > $$(@D)/eco.log 2>&1 \
	  || { tail -30 $$(@D)/eco.log; rm -f $$@; exit 1; }

# The merge streams the DEF of the results folder with the flow's own
# layer map, cell GDS and, at the top, the partitions' revised GDS.
$(ECO_DIR)/round$(1)/6_final.gds: $(ECO_DIR)/round$(1)/6_final.odb
	@mkdir -p $$(@D)/logs $$(@D)/objects
	@start=$$$$(date +%s); \
	$$(ECO_ORFS) RESULTS_DIR=$$(abspath $$(@D)) OBJECTS_DIR=$$(abspath $$(@D)/objects) \
	  LOG_DIR=$$(abspath $$(@D)/logs) REPORTS_DIR=$$(abspath $$(@D)/logs) \
	  do-klayout_tech do-klayout do-gds-merged > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }; \
	python3 flow/gds_pins.py $$(@D)/6_1_merged.gds >> $$(@D)/gds.log && \
	mv $$(@D)/6_1_merged.gds $$@ && \
	echo "GDS $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/gds.time

$(ECO_DIR)/round$(1)/equiv.pass: $(ECO_DIR)/round$(1)/6_final.odb $$(CELL_LIBS) $$(SLVT_LIBS) $$(if $$(PATCHED),$$(PATCH_SOURCE)/applied $$(SYNTH_NETLIST))
	@rm -f $$@
	@start=$$$$(date +%s); \
	EQUIV_WORK=$$(@D)/equiv $$(EQUIV_RUN) $$(LEVEL) placed $$(@D)/equiv.v $$(SYNTH_DIR)/stages $$(ECO_THREADS) \
	  '$$(EQUIV_LIBS) $$(SLVT_LIBS)' 'scan_out' $$(RTL_FILES) > $$(@D)/equiv.log 2>&1 \
	  || { cat $$(@D)/equiv.log; exit 1; }; \
	{ grep -o 'Verdict: [A-Z]*' $$(@D)/equiv.log; echo "proof $$$$(( $$$$(date +%s) - start )) s"; } > $$@
endef

ECO_ROUND_LIST = $(shell seq 1 $(ECO_ROUNDS))
$(foreach round,$(ECO_ROUND_LIST),$(eval $(call eco_round,$(round),$(shell expr $(round) - 1))))

ECO_ROUND_RESULTS = $(foreach round,$(ECO_ROUND_LIST),$(addprefix $(ECO_DIR)/round$(round)/,6_final.odb 6_final.gds equiv.pass))

eco-rounds: $(ECO_ROUND_RESULTS)

eco-partitions:
	@for part in $(ECO_PARTITIONS); do \
	  $(MAKE) --no-print-directory eco LEVEL=$$part REVISION=$(REVISION) ECO_ROOT=$(ECO_ROOT) || exit 1; \
	done

# Levels that a revision takes as they are from the revision it starts
# from: their databases, parasitics and views are copies, and only the top's
# GDS is merged again with the revision's partitions.
ECO_TAKEN_dir := sge_lane sge
ECO_TAKEN_key := sge_lane sge
ECO_TAKEN_ready := sge_lane sge
ECO_TAKEN = $(filter $(LEVEL),$(ECO_TAKEN_$(REVISION)))
ECO_TAKEN_FROM = $(ECO_ROOT)/$(LEVEL)/eco$(ECO_FROM)

ECO_VIEW_DIR = $(ECO_DIR)/views
ECO_VIEWS = $(ECO_VIEW_DIR)/$(LEVEL).lef $(foreach corner,slow typical fast,$(ECO_VIEW_DIR)/$(LEVEL)_$(corner).lib)
ECO_FINAL = $(addprefix $(ECO_DIR)/$(LEVEL).,odb def v spef gds)

ifeq ($(ECO_TAKEN),)
# Results of the last round

$(ECO_DIR)/$(LEVEL).%: $(ECO_LAST)/6_final.%
	cp $< $@

# Partition views
# LEF and Liberty per corner of the last round, one corner a session, as
# the routed layout's views are written.
$(ECO_VIEWS) &: $(ECO_LAST)/6_final.odb $(ECO_LAST)/6_final.spef flow/abstract.tcl flow/abstract_lef.tcl flow/view_period.tcl
	@mkdir -p $(ECO_VIEW_DIR)
	@echo "ECO $(LEVEL) views"
	@for corner in slow typical fast; do \
	  VIEW_DESIGN=$(LEVEL) VIEW_CORNER=$$corner VIEW_DIR=$(ECO_VIEW_DIR) \
	  VIEW_ODB=$(ECO_LAST)/6_final.odb VIEW_SPEF=$(ECO_LAST)/6_final.spef \
	  VIEW_SDC=$(ECO_SDC) VIEW_MAX_LAYER=$(ECO_MAX_LAYER) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIBS="$$(case $$corner in slow) echo '$(ECO_LIBS_slow)';; typical) echo '$(ECO_LIBS_typical)';; \
	    *) echo '$(ECO_LIBS_fast)';; esac)" \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) flow/abstract.tcl \
	    > $(ECO_VIEW_DIR)/$$corner.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/$$corner.log; exit 1; }; \
	done

else
$(ECO_DIR)/$(LEVEL).odb $(ECO_DIR)/$(LEVEL).def $(ECO_DIR)/$(LEVEL).v $(ECO_DIR)/$(LEVEL).spef: $(ECO_DIR)/$(LEVEL).%: $(ECO_TAKEN_FROM)/$(LEVEL).%
	@mkdir -p $(@D)
	cp $< $@

ifeq ($(ECO_PARTITIONS),)
$(ECO_DIR)/$(LEVEL).gds: $(ECO_TAKEN_FROM)/$(LEVEL).gds
	cp $< $@

$(ECO_VIEWS): $(ECO_VIEW_DIR)/%: $(ECO_TAKEN_FROM)/views/%
	@mkdir -p $(@D)
	cp $< $@
else
# The merge streams the taken DEF with the revision's partitions
$(ECO_DIR)/merge/6_final.def: $(ECO_DIR)/$(LEVEL).def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/$(LEVEL).gds: $(ECO_DIR)/merge/6_final.def $(ECO_PARTITION_GDS) $(ECO_PARTITION_LEFS)
	@mkdir -p $(ECO_DIR)/merge/logs $(ECO_DIR)/merge/objects
	@$(ECO_ORFS) RESULTS_DIR=$(abspath $(ECO_DIR)/merge) OBJECTS_DIR=$(abspath $(ECO_DIR)/merge/objects) \
	  LOG_DIR=$(abspath $(ECO_DIR)/merge/logs) REPORTS_DIR=$(abspath $(ECO_DIR)/merge/logs) \
	  do-klayout_tech do-klayout do-gds-merged > $(ECO_DIR)/merge/gds.log 2>&1 || { tail -20 $(ECO_DIR)/merge/gds.log; exit 1; }
	python3 flow/gds_pins.py $(ECO_DIR)/merge/6_1_merged.gds >> $(ECO_DIR)/merge/gds.log
	mv $(ECO_DIR)/merge/6_1_merged.gds $@
endif
endif

eco-views: $(if $(ECO_PARTITIONS),,$(ECO_VIEWS))

# Figures of every round
eco-report: $(if $(ECO_TAKEN),$(ECO_FINAL),eco-rounds)
	$(if $(ECO_TAKEN),@cmp -s $(ECO_TAKEN_FROM)/$(LEVEL).def $(ECO_DIR)/$(LEVEL).def \
	  || { echo "$(ECO_DIR)/$(LEVEL).def differs from $(ECO_TAKEN_FROM)/$(LEVEL).def"; exit 1; })
	@{ $(if $(ECO_TAKEN),echo "$(LEVEL) of revision $(REVISION) taken as it is from revision $(ECO_FROM)"; \
	  sha256sum $(ECO_TAKEN_FROM)/$(LEVEL).def $(ECO_DIR)/$(LEVEL).def;) \
	  for round in $(if $(ECO_TAKEN),,$(ECO_ROUND_LIST)); do \
	  cat $(ECO_DIR)/round$$round/round.rpt; \
	  cat $(ECO_DIR)/round$$round/equiv.pass $(ECO_DIR)/round$$round/gds.time; echo; \
	done; } | tee $(ECO_DIR)/rounds.rpt

eco: $(if $(ECO_PARTITIONS),eco-partitions) $(if $(ECO_TAKEN),,eco-rounds) $(ECO_FINAL) eco-views eco-report

# Picture of a netlist patch's cells over the merged GDS of the revision.
# Spares spread over a whole level are drawn with a halo to show.
ECO_PICTURE_WIDTH ?= $(if $(filter spare,$(REVISION)),900,360)
ECO_PICTURE_HALO ?= $(if $(filter spare,$(REVISION)),$(if $(filter sge,$(LEVEL)),1.5,0.4),0)
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/$(LEVEL).gds
	@test -f $(ECO_DIR)/round1/patch_cells.tsv || { echo "no netlist patch in $(ECO_DIR)"; exit 1; }
	$(PYTHON_EXE) scripts/patch_picture.py --gds $< --cells $(ECO_DIR)/round1/patch_cells.tsv \
	  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --png $(ECO_DIR)/patch.png \
	  --width $(ECO_PICTURE_WIDTH) --mark-halo $(ECO_PICTURE_HALO)

# Worst paths through a netlist patch, on the revision's sign-off extraction
.PHONY: eco-paths
eco-paths: $(ECO_DIR)/$(LEVEL).odb
	@test -f $(ECO_DIR)/round1/patch_cells.tsv || { echo "no netlist patch in $(ECO_DIR)"; exit 1; }
	@PATCH_DB=$< PATCH_CELLS=$(ECO_DIR)/round1/patch_cells.tsv PATCH_SDC=constraints/$(LEVEL)_$(REVISION)_func.sdc \
	PATCH_SPEF_SLOW=$(BUILD)/signoff/$(LEVEL)_$(REVISION)/parasitics/SS.spef \
	PATCH_SPEF_FAST=$(BUILD)/signoff/$(LEVEL)_$(REVISION)/parasitics/FF.spef \
	PATCH_LIBS_SLOW='$(ECO_LIBS_slow)' PATCH_LIBS_FAST='$(ECO_LIBS_fast)' \
	  $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) flow/patch_paths.tcl > $(ECO_DIR)/patch_paths.rpt 2>&1 \
	  || { tail -20 $(ECO_DIR)/patch_paths.rpt; exit 1; }
	@grep -v -E '^read |STA-|LPN-' $(ECO_DIR)/patch_paths.rpt

# Spare cells of a level: count and area by type, utilization with and
# without them, and the distance from every other cell to the nearest spare
# of each type
.PHONY: spare-report
SPARE_CORE = $(if $(ECO_PARTITIONS),,$(shell sed -n 's/^export CORE_AREA = //p' flow/$(LAYOUT_NAME)/config.mk))
spare-report: $(ECO_DIR)/$(LEVEL).def
	@python3 scripts/spare_report.py --level $(LEVEL) --def $< \
	  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(ECO_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(ECO_PARTITION_LEFS) \
	  $(if $(SPARE_CORE),--core $(SPARE_CORE)) | tee $(ECO_DIR)/spares.rpt
