# The project's own checks, beside sign-off. Reports go to build/checks/,
# or build/checks_REVISION/ for the ECO revisions and derivative tall.

.PHONY: checks check-scan check-reset check-flat flat-hierarchy check-910 check-slvt check-clock check-channels check-eco check-env power-table path-mix \
  check-floorplan-routed

# Revision
# REVISION=910, 1000, dir, spare, key or ready judges that revision's ECO results of
# every level (ECO_ROOT/LEVEL/ecoREVISION/) against the database they start
# from, the routed 875 MHz layout or the result of the revision before.
# Revisions dir, spare, key and ready have the 1 GHz targets.
# Derivative tall (REVISION=tall) is laid out afresh in its own outline
# (build/LEVEL_tall/layout/) and judged on the result of its spare stage,
# which starts from that layout, at the 875 MHz targets.
CHECK_REVISION := $(or $(REVISION),875)
CHECK_ECO := $(filter 910 1000 dir spare key ready tall,$(CHECK_REVISION))
ECO_ROOT ?= $(BUILD)
eco_results = $(ECO_ROOT)/$(1)/eco$(CHECK_REVISION)
check_start_def_910 = $(call check_results,$(1))/6_final.def
check_start_def_tall = $(call check_results,$(1))/6_final.def
check_start_def_1000 = $(ECO_ROOT)/$(1)/eco910/$(1).def
check_start_def_dir = $(ECO_ROOT)/$(1)/eco1000/$(1).def
check_start_def_spare = $(ECO_ROOT)/$(1)/ecodir/$(1).def
check_start_def_key = $(ECO_ROOT)/$(1)/ecospare/$(1).def
check_start_def_ready = $(ECO_ROOT)/$(1)/ecokey/$(1).def
check_suffix = $(if $(CHECK_ECO),_$(CHECK_REVISION))

CHECKS_DIR := $(BUILD)/checks$(check_suffix)
CHECK_THREADS ?= 3
CHECK_LEVELS := sge_lane sge_ingress sge
PARTITION_INSTANCES := u_ingress u_lane0 u_lane1 u_lane2 u_lane3

-include tools/checks.mk

# Inputs
# The checks read the routed layout. CHECK_STAGE=place reads the newest
# placed DEF instead, for an estimate before routing.
CHECK_STAGE ?= final
check_layout = $(1)$(if $(filter tall,$(CHECK_REVISION)),_tall)
check_results = $(BUILD)/$(call check_layout,$(1))/layout/results/asap7/$(call check_layout,$(1))/base
check_placed_def = $(firstword $(shell ls -t $(call check_results,$(1))/3_place.def $(call check_results,$(1))/3_3_place_gp.def 2>/dev/null))
ifeq ($(CHECK_STAGE),final)
check_netlist = $(call check_results,$(1))/6_final.v
check_def = $(call check_results,$(1))/6_final.def
check_db = $(call check_results,$(1))/6_final.odb
else
check_netlist = $(CHECKS_DIR)/netlist/$(1).v
check_def = $(call check_placed_def,$(1))
check_db = $(call check_results,$(1))/3_place.odb
endif
check_chains = $(if $(CHECK_ECO),$(call eco_chains,$(1),$(CHECK_REVISION)),$(call check_results,$(1))/scan_chains.txt)

# ECO results. A timing ECO keeps the scan chains, so their list is read
# from the start. A netlist patch may stitch new registers into the chains,
# and its first round writes the list of the patched level, which the
# revisions after it read (eco_chains in flow/eco.mk).
ifneq ($(CHECK_ECO),)
ifneq ($(CHECK_STAGE),final)
$(error REVISION=$(CHECK_REVISION) reads the ECO results, which have no CHECK_STAGE=$(CHECK_STAGE))
endif
check_netlist = $(call eco_results,$(1))/$(1).v
check_def = $(call eco_results,$(1))/$(1).def
endif
# Revisions whose first round adds cells: its lists of new and removed cells
CELL_PATCH_REVISIONS := dir spare tall
patch_file = $(if $(and $(filter $(CELL_PATCH_REVISIONS),$(CHECK_REVISION)),$(filter $(ECO_PATCHED_LEVELS_$(CHECK_REVISION)),$(1))),$(call eco_results,$(1))/round1/$(2))

CHECK_MACROS_sge_lane := fakeram_256x64 fakeram7_128x64
CHECK_MACROS_sge_ingress := fakeram_256x128
CHECK_MACROS_sge :=
CHECK_VIEW_LEFS := $(foreach part,sge_lane sge_ingress,$(BUILD)/$(call check_layout,$(part))/layout/views/$(part).lef)
check_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(if $(filter sge,$(1)),$(CHECK_VIEW_LEFS))

# Netlists of the placed layouts, with every port kept
$(CHECKS_DIR)/netlist/%.v: FORCE
	@mkdir -p $(@D)
	@test -n "$(call check_placed_def,$*)" || { echo "no placed DEF for $*"; exit 1; }
	@NETLIST_LEFS='$(call check_lefs,$*)' NETLIST_DEF='$(call check_placed_def,$*)' NETLIST_OUT='$@' \
	  $(CHECK_PNR) scripts/def_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

CHECK_NETLISTS = $(if $(filter final,$(CHECK_STAGE)),,$(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/netlist/$(level).v))

# Sums the reports' last lines into one
CHECK_TOTAL = python3 scripts/check_total.py

# Scan shift simulation
# The top runs with its partitions' netlists, so their chains are shifted
# through the top's own scan ports.
SCAN_MODELS_sge_lane = $(foreach macro,$(CHECK_MACROS_sge_lane),rtl/macros/$(macro).v)
SCAN_MODELS_sge_ingress = $(foreach macro,$(CHECK_MACROS_sge_ingress),rtl/macros/$(macro).v)
SCAN_MODELS_sge = $(SCAN_MODELS_sge_lane) $(SCAN_MODELS_sge_ingress) $(call check_netlist,sge_ingress) $(call check_netlist,sge_lane)
SCAN_PARTS_sge = u_ingress=$(call check_chains,sge_ingress) \
  $(foreach lane,0 1 2 3,u_lane$(lane)=$(call check_chains,sge_lane))

define scan_level
	@mkdir -p $(CHECKS_DIR)/scan
	@$(CHECK_SIM_ENV) python3 scripts/check_scan.py --level $(1) --netlist $(call check_netlist,$(1)) \
	  --chains $(call check_chains,$(1)) --models $(SCAN_MODELS_$(1)) \
	  $(if $(SCAN_PARTS_$(1)),--partition $(SCAN_PARTS_$(1))) --out $(CHECKS_DIR)/scan/$(1) \
	  | tee $(CHECKS_DIR)/scan/$(1).rpt

endef

check-scan: $(CHECK_NETLISTS)
	$(foreach level,$(CHECK_LEVELS),$(call scan_level,$(level)))
	@$(CHECK_TOTAL) $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/scan/$(level).rpt)

# Four-state reset run of the testbench's reset case
RESET_NETLISTS_synth = $(BUILD)/sge/synth/sge.v,$(BUILD)/sge_ingress/synth/sge_ingress.v,$(BUILD)/sge_lane/synth/sge_lane.v
RESET_NETLISTS_final = $(call check_results,sge)/6_final.v,$(call check_results,sge_ingress)/6_final.v,$(call check_results,sge_lane)/6_final.v
RESET_FINAL = $(if $(wildcard $(call check_results,sge)/6_final.v),--netlist final=$(RESET_NETLISTS_final))
RESET_NETLISTS_875 = $(if $(wildcard $(BUILD)/sge/synth/sge.v),--netlist synth=$(RESET_NETLISTS_synth)) $(RESET_FINAL)

# At 910 MHz and 1 GHz the ECO netlists run, given or not, so a missing one fails.
RESET_NETLISTS_910 = --netlist eco910=$(call check_netlist,sge),$(call check_netlist,sge_ingress),$(call check_netlist,sge_lane) \
  --period-ns 1.0989
RESET_NETLISTS_1000 = --netlist eco1000=$(call check_netlist,sge),$(call check_netlist,sge_ingress),$(call check_netlist,sge_lane) \
  --period-ns 1.0

# Revision dir runs its patched RTL, and watches the loss direction's
# registers: the direction itself is reset, the key and barrier flags are
# loaded every cycle and have no reset.
RESET_NETLISTS_dir = --netlist ecodir=$(call check_netlist,sge),$(call check_netlist,sge_ingress),$(call check_netlist,sge_lane) \
  --period-ns 1.0 --rtl-root $(BUILD)/source_dir \
  --registers u_ingress.u_parse.direction_rows=0 u_ingress.u_parse.direction_columns=0 \
  u_ingress.u_parse.header_unkeyed_q u_ingress.u_parse.barrier_clear_q
RESET_NETLISTS_spare = $(subst ecodir=,ecospare=,$(RESET_NETLISTS_dir))
RESET_NETLISTS_key = $(subst $(BUILD)/source_dir,$(BUILD)/source_key,$(subst ecodir=,ecokey=,$(RESET_NETLISTS_dir)))
RESET_NETLISTS_ready = $(subst $(BUILD)/source_dir,$(BUILD)/source_ready,$(subst ecodir=,ecoready=,$(RESET_NETLISTS_dir)))

# Derivative tall runs revision ready's RTL at 875 MHz.
RESET_NETLISTS_tall = --netlist ecotall=$(call check_netlist,sge),$(call check_netlist,sge_ingress),$(call check_netlist,sge_lane) \
  --period-ns 1.1428 --rtl-root $(BUILD)/source_ready \
  --registers u_ingress.u_parse.direction_rows=0 u_ingress.u_parse.direction_columns=0 \
  u_ingress.u_parse.header_unkeyed_q u_ingress.u_parse.barrier_clear_q

check-reset:
	@mkdir -p $(CHECKS_DIR)/reset
	@$(CHECK_SIM_ENV) python3 scripts/check_reset.py --out $(CHECKS_DIR)/reset $(RESET_NETLISTS_$(CHECK_REVISION)) \
	  | tee $(CHECKS_DIR)/reset.rpt; $(CHECK_TOTAL) $(CHECKS_DIR)/reset.rpt

# Timing inputs of each level: the routed netlist with sign-off's own
# extraction, or the placed database with placement parasitics.
# Sign-off names each extraction after its corner (parasitics/SS.spef,
# FF.spef), so the file is given with {corner}, which check_timing.py fills
# in for each session. A missing extraction fails the check.
check_signoff = $(BUILD)/signoff/$(1)$(check_suffix)
check_spef = $(call check_signoff,$(1))/parasitics/{corner}.spef
ifeq ($(CHECK_STAGE),final)
TIMING_INPUTS_LEVEL = --netlists $(call check_netlist,$(1)) --spef =$(call check_spef,$(1)) --tree-built
else
TIMING_INPUTS_LEVEL = --db $(call check_db,$(1))
endif
FLAT_SPEF = =$(call check_spef,sge) u_ingress=$(call check_spef,sge_ingress) \
  $(foreach lane,0 1 2 3,u_lane$(lane)=$(call check_spef,sge_lane))
TIMING_INPUTS_FLAT = --netlists $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level))) \
  $(if $(filter final,$(CHECK_STAGE)),--spef $(FLAT_SPEF) --tree-built)
TIMING_RUN = $(if $(CHECK_PNR),CHECK_PNR='$(CHECK_PNR)') python3 scripts/check_timing.py

# Flat timing across the hierarchy, at 875 and 910 MHz on the 875 MHz layouts,
# and at each ECO revision's own clock on its results
FLAT_SDC_875 = --sdc constraints/sge.sdc --sdc-910 constraints/sge_910.sdc
FLAT_SDC_910 = --sdc-910 constraints/sge_910.sdc
FLAT_SDC_1000 = --sdc-1000 constraints/sge_1000.sdc
FLAT_SDC_dir = --sdc-1000 constraints/sge_dir.sdc
FLAT_SDC_spare = --sdc-1000 constraints/sge_spare.sdc
FLAT_SDC_key = --sdc-1000 constraints/sge_key.sdc
FLAT_SDC_ready = --sdc-1000 constraints/sge_ready.sdc
FLAT_SDC_tall = --sdc constraints/sge_tall.sdc

# Revision ready's w_valid path from the top's pin through the last spare
# gate into both ready registers
READY_GATE := u_ingress/spare_block_control_14/Y
FLAT_PATHS_ready = --path 'w_valid_ready_body=w_valid,$(READY_GATE),u_ingress/u_parse.ready_body$$_SDFF_PP0_/D' \
  'w_valid_w_ready=w_valid,$(READY_GATE),u_ingress/u_parse.w_ready$$_SDFF_PP0_/D'

# Derivative tall synthesizes the ready logic, so w_valid reaches both ready
# registers through the ingress's own pin. Every lane chain is timed from the
# top's scan_in port into its first flop and from its last flop out to the
# top's scan_out port, with the flops read from the chain lists.
FLAT_PATHS_tall = --path 'w_valid_ready_body=w_valid,u_ingress/w_valid,u_ingress/u_parse.ready_body$$_SDFF_PP0_/D' \
  'w_valid_w_ready=w_valid,u_ingress/w_valid,u_ingress/u_parse.w_ready$$_SDFF_PP0_/D' \
  --chain-paths $(join $(foreach lane,0 1 2 3,u_lane$(lane)=$(call check_chains,sge_lane)$(eco_comma)),6 10 14 18)

check-flat: $(CHECK_NETLISTS)
	@mkdir -p $(CHECKS_DIR)/flat
	@$(TIMING_RUN) flat --level sge $(TIMING_INPUTS_FLAT) $(FLAT_SDC_$(CHECK_REVISION)) $(FLAT_PATHS_$(CHECK_REVISION)) \
	  --macros $(CHECK_MACROS_sge_lane) $(CHECK_MACROS_sge_ingress) --boundary $(PARTITION_INSTANCES) --out $(CHECKS_DIR)/flat \
	  | tee $(CHECKS_DIR)/flat.rpt; $(CHECK_TOTAL) $(CHECKS_DIR)/flat.rpt

# Flat paths against the hierarchy
# The worst flat setup paths at SS and hold paths at FF in func mode, and
# the worst of each kind (SRAM clock to data out, SRAM address and data in,
# clock-gate enable, partition input and output), each timed again as
# sign-off times the top (its own DEF and extraction, the partitions' views
# and the mode's SDC) and as each partition's sign-off times it, on the
# layout tool and on OpenROAD, sign-off's timer
HIERARCHY_SDC_875 := constraints/sge_func.sdc
HIERARCHY_SDC_910 := constraints/sge_910_func.sdc
HIERARCHY_SDC_1000 := constraints/sge_1000_func.sdc
HIERARCHY_SDC_dir := constraints/sge_dir_func.sdc
HIERARCHY_SDC_spare := constraints/sge_spare_func.sdc
HIERARCHY_SDC_key := constraints/sge_key_func.sdc
HIERARCHY_SDC_ready := constraints/sge_ready_func.sdc
HIERARCHY_SDC_tall := constraints/sge_tall_func.sdc
HIERARCHY_SIGNOFF_TIMER ?= openroad -exit -no_init -threads $(CHECK_THREADS)
hierarchy_view_875 = $(BUILD)/$(1)/signoff_views/875/$(1)_{role}.lib
hierarchy_view_910 = $(BUILD)/$(1)/signoff_views/910/$(1)_{role}.lib
hierarchy_view_1000 = $(BUILD)/$(1)/signoff_views/1000/$(1)_{role}.lib
hierarchy_view_dir = $(BUILD)/$(1)/signoff_views/dir/$(1)_{role}.lib
hierarchy_view_spare = $(BUILD)/$(1)/signoff_views/spare/$(1)_{role}.lib
hierarchy_view_key = $(BUILD)/$(1)/signoff_views/key/$(1)_{role}.lib
hierarchy_view_ready = $(BUILD)/$(1)/signoff_views/ready/$(1)_{role}.lib
hierarchy_view_tall = $(BUILD)/$(1)/signoff_views/tall/$(1)_{role}.lib

flat-hierarchy:
	@mkdir -p $(CHECKS_DIR)/flat_hierarchy
	@$(if $(CHECK_PNR),CHECK_PNR='$(CHECK_PNR)') python3 scripts/flat_hierarchy.py \
	  --netlists $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level))) --spef $(FLAT_SPEF) \
	  --top-def $(call check_def,sge) --lefs $(call check_lefs,sge) --sdc $(HIERARCHY_SDC_$(CHECK_REVISION)) \
	  --views $(foreach level,sge_lane sge_ingress,$(call hierarchy_view_$(CHECK_REVISION),$(level))) \
	  --part-netlists $(foreach level,sge_lane sge_ingress,$(level)=$(call check_netlist,$(level))) \
	  --part-spef $(foreach level,sge_lane sge_ingress,$(level)=$(call check_spef,$(level))) \
	  --part-sdc $(foreach level,sge_lane sge_ingress,$(level)=constraints/$(level)$(if $(filter-out 875,$(CHECK_REVISION)),_$(CHECK_REVISION))_func.sdc) \
	  --part-lefs $(call check_lefs,sge_lane) $(foreach macro,$(CHECK_MACROS_sge_ingress),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --macros $(CHECK_MACROS_sge_lane) $(CHECK_MACROS_sge_ingress) --partitions $(PARTITION_INSTANCES) \
	  --timers layout='$(CHECK_PNR)' signoff='$(HIERARCHY_SIGNOFF_TIMER)' --out $(CHECKS_DIR)/flat_hierarchy | tee $(CHECKS_DIR)/flat_hierarchy.rpt; $(CHECK_TOTAL) $(CHECKS_DIR)/flat_hierarchy.rpt

# 910 MHz and derated-SRAM estimates, and clock arrival, each level by itself
# Derivative tall has the 875 MHz targets in its own constraints.
level_sdc = $(if $(filter tall,$(CHECK_REVISION)),--sdc constraints/$(1)_tall.sdc,--sdc constraints/$(1).sdc --sdc-910 constraints/$(1)_910.sdc)

define level_timing
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$(TIMING_RUN) $(1) --level $(2) $(call TIMING_INPUTS_LEVEL,$(2)) \
	  $(call level_sdc,$(2)) \
	  --macros $(CHECK_MACROS_$(2)) --out $(CHECKS_DIR)/$(1)/$(2) | tee $(CHECKS_DIR)/$(1)/$(2).rpt

endef

check-910:
	$(foreach level,$(CHECK_LEVELS),$(call level_timing,910,$(level)))
	@$(CHECK_TOTAL) $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/910/$(level).rpt)

check-clock:
	$(foreach level,$(CHECK_LEVELS),$(call level_timing,clock,$(level)))
	@$(CHECK_TOTAL) $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/clock/$(level).rpt)

# SLVT share of the standard cells
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_slvt.py $(foreach level,$(CHECK_LEVELS),$(level)=$(or $(call check_def,$(level)),$(call check_results,$(level))/3_place.def)) \
	  | tee $(CHECKS_DIR)/slvt.rpt; $(CHECK_TOTAL) $(CHECKS_DIR)/slvt.rpt

# Moves, removed cells, added buffers and clock cells of the ECO against its
# start. A netlist patch's own cells come from its round's lists, and a level
# taken as it is must show no change.
eco_patch = $(if $(call patch_file,$(1),patch_cells.tsv),$(1)=$(call patch_file,$(1),patch_cells.tsv)$(eco_comma)$(call patch_file,$(1),patch_removed.txt))
eco_comma := ,
ECO_PATCHES = $(strip $(foreach level,$(CHECK_LEVELS),$(call eco_patch,$(level))))

check-eco:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_eco.py \
	  $(foreach level,$(CHECK_LEVELS),$(level)=$(call check_start_def_$(CHECK_REVISION),$(level)),$(call eco_results,$(level))/$(level).def) \
	  $(if $(ECO_PATCHES),--patch $(ECO_PATCHES)) $(if $(ECO_TAKEN_$(CHECK_REVISION)),--same $(ECO_TAKEN_$(CHECK_REVISION))) \
	  | tee $(CHECKS_DIR)/eco.rpt; $(CHECK_TOTAL) $(CHECKS_DIR)/eco.rpt

# Floorplan and scan targets of LEVEL on the routed layout or the ECO result,
# with the spare cells' share of the utilization where a patch added them
check-floorplan-routed:
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(call check_def,$(LEVEL)) --routed \
	  $(if $(filter tall,$(CHECK_REVISION)),--portrait) --settings flow/common.mk flow/$(call check_layout,$(LEVEL))/config.mk \
	  --chains $(call check_chains,$(LEVEL)) --lef $(call check_lefs,$(LEVEL)) \
	  $(if $(call patch_file,$(LEVEL),patch_cells.tsv),--spares $(call patch_file,$(LEVEL),patch_cells.tsv)) \
	  $(if $(filter sge,$(LEVEL)),--routed-def $(call check_def,$(LEVEL)))

# Partition utilization and the channels at the top, from the floorplan check
# Derivative tall is held to the targets on the routed result of its spare
# stage, every other revision on its placed layout.
CHANNEL_FLOORPLAN = $(if $(filter tall,$(CHECK_REVISION)),check-floorplan-routed,check-floorplan)

check-channels:
	@mkdir -p $(CHECKS_DIR)
	@for level in $(CHECK_LEVELS); do \
	  echo "== $$level"; $(MAKE) --no-print-directory $(CHANNEL_FLOORPLAN) LEVEL=$$level > $(CHECKS_DIR)/floorplan_$$level.log 2>&1; \
	  grep -E 'utilization|channels|outline|passed' $(CHECKS_DIR)/floorplan_$$level.log; \
	done | tee $(CHECKS_DIR)/channels.rpt
	@python3 -c 'import re, sys; counts = [tuple(map(int, m)) for m in re.findall(r"(\d+) passed, (\d+) failed", open(sys.argv[1]).read())]; \
	  print(f"{sum(p for p, f in counts)} passed, {sum(f for p, f in counts) + 3 - len(counts)} failed"); sys.exit(1 if any(f for p, f in counts) or len(counts) < 3 else 0)' \
	  $(CHECKS_DIR)/channels.rpt

# Every check, each to its own report, then one count
# The ECO keeps the clock tree and the outline, which sign-off's frozen check
# compares, so clock arrival and channels are not run again at 910 MHz,
# 1 GHz and in revisions dir, spare, key and ready. Derivative tall has a
# layout of its own, so both run on it.
CHECK_TARGETS_875 := check-scan check-reset check-flat check-910 check-slvt check-clock check-channels check-budgets flat-hierarchy
CHECK_TARGETS_910 := check-eco check-scan check-reset check-flat check-slvt check-budgets flat-hierarchy
CHECK_TARGETS_1000 := check-eco check-scan check-reset check-flat check-slvt check-budgets flat-hierarchy
CHECK_TARGETS_dir := check-eco check-scan check-reset check-flat check-slvt check-budgets flat-hierarchy
CHECK_TARGETS_spare := $(CHECK_TARGETS_dir)
CHECK_TARGETS_key := $(CHECK_TARGETS_dir)
CHECK_TARGETS_ready := $(CHECK_TARGETS_dir)
CHECK_TARGETS_tall := check-eco check-scan check-reset check-flat check-slvt check-clock check-channels check-budgets flat-hierarchy
CHECK_TARGETS := $(CHECK_TARGETS_$(CHECK_REVISION))

checks:
	@test -n "$(CHECK_TARGETS)" || { echo "no own checks for REVISION=$(CHECK_REVISION)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@for target in $(CHECK_TARGETS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target > $(CHECKS_DIR)/$$target.log 2>&1; \
	  echo "$$target: $$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(CHECKS_DIR)/$$target.log | tail -1) ($$(( $$(date +%s) - start )) s)"; \
	done | tee $(CHECKS_DIR)/checks.rpt
	@$(CHECK_TOTAL) --targets $(CHECKS_DIR)/checks.rpt

# Commands of the checks as environment settings, for their tests
check-env:
	@echo "$(CHECK_SIM_ENV) CHECK_PNR='$(CHECK_PNR)'"

# Power of every revision at TT on its workload, from sign-off's own power
# runs, split into standard cells, SRAMs and partitions so that the columns
# add up to the total, with the standard cells' leakage by threshold class
POWER_REVISIONS ?= 875 910 1000 dir spare key ready

power-table:
	@mkdir -p $(BUILD)/checks
	@python3 scripts/power_table.py $(foreach revision,$(POWER_REVISIONS),$(foreach level,$(CHECK_LEVELS),\
	  $(revision):$(level)=$(BUILD)/signoff/$(level)$(if $(filter 875,$(revision)),,_$(revision)))) \
	  | tee $(BUILD)/checks/power.rpt; $(CHECK_TOTAL) $(BUILD)/checks/power.rpt

# Worst setup paths of a level at SS, split by stage and threshold class.
# PATH_STAGE=start reads the database that the revision's ECO starts from,
# and PATH_STAGE=result the revision's own result, each with its sign-off
# extraction.
PATH_STAGE ?= result
PATH_COUNT ?= 10
path_revision = $(if $(filter start,$(PATH_STAGE)),$(signoff_from_$(CHECK_REVISION)),$(CHECK_REVISION))
path_suffix = $(if $(filter 875,$(path_revision)),,_$(path_revision))
path_netlist = $(if $(filter 875,$(path_revision)),$(call check_results,$(LEVEL))/6_final.v,$(ECO_ROOT)/$(LEVEL)/eco$(path_revision)/$(LEVEL).v)
path_ss_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2201*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,$(CHECK_MACROS_$(LEVEL)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
  $(foreach part,$(BLACKBOXES_$(LEVEL)),$(BUILD)/$(part)/signoff_views/$(path_revision)/$(part)_slow.lib)

path-mix:
	@mkdir -p $(CHECKS_DIR)/paths
	@$(if $(CHECK_PNR),CHECK_PNR='$(CHECK_PNR)') python3 scripts/path_mix.py --top $(LEVEL) --netlists $(path_netlist) \
	  --spef $(BUILD)/signoff/$(LEVEL)$(path_suffix)/parasitics/SS.spef --sdc constraints/$(LEVEL)_$(CHECK_REVISION)_func.sdc \
	  --libs $(path_ss_libs) --count $(PATH_COUNT) --out $(CHECKS_DIR)/paths/$(LEVEL)_$(PATH_STAGE) \
	  | tee $(CHECKS_DIR)/paths/$(LEVEL)_$(PATH_STAGE).rpt

# Output budgets on the strict reading of their reference pin
# Every output budget of each level in func mode, max at SS and min at FF,
# with the external capture at the reference register's early clock arrival
# for setup and its late one for hold, less the common clock path's
# pessimism. The figures come from OpenROAD, beside its own reading of the
# same paths, and the layout tool times them again on the same reference.
# The top reads its partitions' views and LEFs as its sign-off does.
.PHONY: check-budgets
budget_view_lef_875 = $(BUILD)/$(1)/layout/views/$(1).lef
budget_view_lef_910 = $(BUILD)/$(1)/eco910/views/$(1).lef
budget_view_lef_1000 = $(BUILD)/$(1)/eco1000/views/$(1).lef
budget_view_lef_dir = $(BUILD)/$(1)/ecodir/views/$(1).lef
budget_view_lef_spare = $(BUILD)/$(1)/ecospare/views/$(1).lef
budget_view_lef_key = $(BUILD)/$(1)/ecokey/views/$(1).lef
budget_view_lef_ready = $(BUILD)/$(1)/ecoready/views/$(1).lef
budget_view_lef_tall = $(BUILD)/$(1)/ecotall/views/$(1).lef
budget_lefs = $(filter-out $(CHECK_VIEW_LEFS),$(call check_lefs,$(1))) \
  $(if $(filter sge,$(1)),$(foreach part,sge_lane sge_ingress,$(call budget_view_lef_$(CHECK_REVISION),$(part))))
budget_views = $(if $(filter sge,$(1)),--views $(foreach part,sge_lane sge_ingress,$(call hierarchy_view_$(CHECK_REVISION),$(part))))

define budget_level
	@mkdir -p $(CHECKS_DIR)/budgets
	@$(if $(CHECK_PNR),CHECK_PNR='$(CHECK_PNR)') python3 scripts/check_budgets.py --level $(1) --revision $(CHECK_REVISION) \
	  --def $(call check_def,$(1)) --lefs $(call budget_lefs,$(1)) --spef '$(call check_spef,$(1))' \
	  --sdc constraints/$(1)$(check_suffix)_func.sdc --macros $(CHECK_MACROS_$(1)) $(call budget_views,$(1)) \
	  --signoff-run $(call check_signoff,$(1)) --timer '$(HIERARCHY_SIGNOFF_TIMER)' --out $(CHECKS_DIR)/budgets/$(1) \
	  | tee $(CHECKS_DIR)/budgets/$(1).rpt

endef

check-budgets:
	$(foreach level,$(CHECK_LEVELS),$(call budget_level,$(level)))
	@$(CHECK_TOTAL) $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/budgets/$(level).rpt)
