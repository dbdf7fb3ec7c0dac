# Layout stages on the open flow scripts, included from the root Makefile

.PHONY: floorplan gpl place cts route gds layout views signoff-views check-floorplan layout-picture gds-picture

# Derivative tall (REVISION=tall) lays every level out afresh in its own
# outline: its settings stand in flow/LEVEL_tall and its layout in
# build/LEVEL_tall. Every other revision's layout is the level's own.
LAYOUT_SUFFIX = $(if $(filter tall,$(REVISION)),_tall)
LAYOUT_NAME = $(LEVEL)$(LAYOUT_SUFFIX)
LAYOUT_DIR = $(BUILD)/$(LAYOUT_NAME)/layout
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/$(LAYOUT_NAME)/base
LAYOUT_LOGS = $(LAYOUT_DIR)/logs/asap7/$(LAYOUT_NAME)/base
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports/asap7/$(LAYOUT_NAME)/base
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
LAYOUT_SYNTH_DIR ?= $(SYNTH_DIR)
LAYOUT_THREADS ?= 4

# The open flow's make, on the layout tool, from the synthesized netlist.
# Its synthesis step is never run: the netlist is copied in by the synth
# stamp below, and -o keeps make from rebuilding it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(LAYOUT_NAME)/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  LAYOUT_SYNTH_DIR=$(abspath $(LAYOUT_SYNTH_DIR)) \
  LAYOUT_VIEWS=$(abspath $(BUILD)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v \
  -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

# Stage stamps
# A stamp holds the hash of a stage's inputs. When it changes, the stage's
# first result is removed, so the flow reruns from that stage on.
define stage_stamp
	@mkdir -p $(LAYOUT_STAMPS)
	@sha256sum $(2) > $(LAYOUT_STAMPS)/$(1).new
	@if cmp -s $(LAYOUT_STAMPS)/$(1).new $(LAYOUT_STAMPS)/$(1); then \
	  rm $(LAYOUT_STAMPS)/$(1).new; \
	else \
	  echo "$(1) inputs changed, rerunning from there"; \
	  rm -f $(3); mv $(LAYOUT_STAMPS)/$(1).new $(LAYOUT_STAMPS)/$(1); \
	fi
endef

# The top's floorplan also follows the partitions' views.
LEVEL_VIEWS_sge = $(foreach part,sge_ingress sge_lane,$(foreach view,$(part).lef $(part)_slow.lib $(part)_fast.lib,\
  $(BUILD)/$(part)$(LAYOUT_SUFFIX)/layout/views/$(view)))

FLOORPLAN_INPUTS = flow/flow.mk flow/common.mk flow/$(LAYOUT_NAME)/config.mk \
  flow/$(LEVEL)/pins.tcl flow/$(LEVEL)/macros.tcl flow/flow_util.tcl \
  flow/scan_swap.tcl flow/macro_check.tcl flow/stage_def.tcl flow/pdn_check.tcl \
  $(wildcard flow/pdn_*.tcl) $(LEVEL_VIEWS_$(LEVEL)) \
  $(if $(LAYOUT_SUFFIX),$(filter-out %/spares.tcl,$(wildcard flow/$(LAYOUT_NAME)/*.tcl)))
PLACE_INPUTS = flow/$(LAYOUT_NAME)/place.mk flow/scan_stitch.tcl flow/resize_check.tcl \
  flow/place_report.tcl
CTS_INPUTS = flow/route.mk flow/cts_pre.tcl flow/cts_post.tcl flow/stage_report.tcl
ROUTE_INPUTS = flow/grt_pre.tcl flow/grt_post.tcl
DETAIL_ROUTE_INPUTS = flow/route_post.tcl flow/drt_post.tcl
FINISH_INPUTS = flow/final_post.tcl $(wildcard flow/$(LEVEL)/final_pre.tcl)

layout-synth-stamp: FORCE
	@test -f $(LAYOUT_SYNTH_DIR)/$(LEVEL).v -a -f $(LAYOUT_SYNTH_DIR)/$(LEVEL).sdc \
	  || { echo "no netlist in $(LAYOUT_SYNTH_DIR): run make synth LEVEL=$(LEVEL)"; exit 1; }
	$(call stage_stamp,synth,$(LAYOUT_SYNTH_DIR)/$(LEVEL).v $(LAYOUT_SYNTH_DIR)/$(LEVEL).sdc,$(LAYOUT_RESULTS)/1_2_yosys.v)
	@mkdir -p $(LAYOUT_RESULTS)
	@if [ ! -f $(LAYOUT_RESULTS)/1_2_yosys.v ]; then \
	  cp $(LAYOUT_SYNTH_DIR)/$(LEVEL).v $(LAYOUT_RESULTS)/1_2_yosys.v; \
	  cp $(LAYOUT_SYNTH_DIR)/$(LEVEL).sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(LAYOUT_RESULTS)/1_synth.odb; \
	fi

layout-floorplan-stamp: layout-synth-stamp
	$(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_RESULTS)/2_1_floorplan.odb)

layout-place-stamp: layout-floorplan-stamp
	$(call stage_stamp,place,$(PLACE_INPUTS),$(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb)

layout-cts-stamp: layout-place-stamp
	$(call stage_stamp,cts,$(CTS_INPUTS),$(LAYOUT_RESULTS)/4_1_cts.odb)

layout-route-stamp: layout-cts-stamp
	$(call stage_stamp,grt,$(ROUTE_INPUTS),$(LAYOUT_RESULTS)/5_1_grt.odb)
	$(call stage_stamp,drt,$(DETAIL_ROUTE_INPUTS),$(LAYOUT_RESULTS)/5_2_route.odb)

layout-finish-stamp: layout-route-stamp
	$(call stage_stamp,finish,$(FINISH_INPUTS),$(LAYOUT_RESULTS)/6_1_fill.odb)

# Flow log faults
# The flow only warns on constraints that match nothing, unconstrained
# endpoints and ports without a delay; these stop the build here.
LOG_FAULTS = STA-[0-9]+\] .*(not found|does nothing)|unconstrained endpoints|missing set_(input|output)_delay
define check_logs
	@if grep -HE '$(LOG_FAULTS)' $(addprefix $(LAYOUT_LOGS)/,$(1)); then \
	  echo "constraint faults in the flow logs"; exit 1; \
	fi
endef

floorplan: layout-floorplan-stamp
	$(ORFS) $(abspath $(LAYOUT_RESULTS))/2_floorplan.odb
	cp $(LAYOUT_RESULTS)/2_4_floorplan_pdn.def $(LAYOUT_RESULTS)/2_floorplan.def
	$(call check_logs,2_1_floorplan.log)

gpl: floorplan layout-place-stamp
	$(ORFS) $(abspath $(LAYOUT_RESULTS))/3_3_place_gp.odb
	$(call check_logs,2_1_floorplan.log 3_3_place_gp.log)

place: gpl
	$(ORFS) $(abspath $(LAYOUT_RESULTS))/3_place.odb $(abspath $(LAYOUT_RESULTS))/3_place.sdc
	cp $(LAYOUT_RESULTS)/3_5_place_dp.def $(LAYOUT_RESULTS)/3_place.def
	$(call check_logs,2_1_floorplan.log 3_3_place_gp.log 3_4_place_resized.log 3_5_place_dp.log)
	@cat $(LAYOUT_REPORTS)/3_place_paths.rpt | head -12

cts: place layout-cts-stamp
	$(ORFS) $(abspath $(LAYOUT_RESULTS))/4_cts.odb $(abspath $(LAYOUT_RESULTS))/4_cts.sdc
	$(call check_logs,4_1_cts.log)
	@cat $(LAYOUT_REPORTS)/4_cts_summary.rpt

# Global route must end without overflow before the detailed route starts,
# and the detailed route with no violation.
route: cts layout-route-stamp
	$(ORFS) $(abspath $(LAYOUT_RESULTS))/5_1_grt.odb
	$(call check_logs,5_1_grt.log)
	@cat $(LAYOUT_REPORTS)/5_1_grt_summary.rpt
	$(ORFS) $(abspath $(LAYOUT_RESULTS))/5_route.odb $(abspath $(LAYOUT_RESULTS))/5_route.sdc
	@violations=$$(grep -o 'Number of violations = [0-9]*' $(LAYOUT_LOGS)/5_2_route.log | tail -1 | grep -o '[0-9]*$$'); \
	  echo "detailed route: $${violations:-unknown} violations"; \
	  test "$$violations" = 0

# The kit's DRC deck reads drawn metal (datatype 0) alone, and the GDS
# carries pins on datatype 251, so any pin shape without metal under it is
# copied to the drawn layer.
gds: route layout-finish-stamp
	$(ORFS) $(abspath $(LAYOUT_RESULTS))/6_final.gds $(abspath $(LAYOUT_RESULTS))/6_final.sdc
	python3 flow/gds_pins.py $(LAYOUT_RESULTS)/6_final.gds
	@cat $(LAYOUT_REPORTS)/6_final_summary.rpt

layout: gds

# Partition views
# LEF and per-corner Liberty of a partition, written from its routed layout
# for the top to place and time it as a block.
VIEW_DIR = $(LAYOUT_DIR)/views
VIEW_MACROS = $(shell sed -n 's/^LAYOUT_MACROS = //p' flow/$(LEVEL)/config.mk)
VIEW_MAX_LAYER = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(LEVEL)/config.mk)
VIEW_CELL_LIBS_slow = $(foreach vt,RVT LVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2201*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_211120.lib.gz))
VIEW_CELL_LIBS_fast = $(foreach vt,RVT LVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2201*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_211120.lib.gz))
VIEW_CELL_LIBS_typical = $(foreach vt,RVT LVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2201*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_211120.lib.gz))

views: gds
	@mkdir -p $(VIEW_DIR)
	for corner in slow typical fast; do \
	  VIEW_DESIGN=$(LEVEL) VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_MAX_LAYER=$(VIEW_MAX_LAYER) \
	  VIEW_ODB=$(LAYOUT_RESULTS)/6_final.odb VIEW_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	  VIEW_SDC=$(LAYOUT_SYNTH_DIR)/$(LEVEL).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIBS="$$(case $$corner in slow) echo '$(VIEW_CELL_LIBS_slow)';; typical) echo '$(VIEW_CELL_LIBS_typical)';; \
	    *) echo '$(VIEW_CELL_LIBS_fast)';; esac) $(foreach macro,$(VIEW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)" \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/abstract.tcl \
	    > $(VIEW_DIR)/$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	done
	ls -l $(VIEW_DIR)

# Views for the top's sign-off
# Once a partition is signed off, its views are written again from the same
# layout and the sign-off run's own extraction of each corner, and the top's
# sign-off reads these. On the layout tool's extraction the lane's slow view
# was 5.1 ps short on its clk to scan_out[2] arc. REVISION=910, 1000, dir, spare, key or ready
# writes those of the revision's ECO result. The top's layout and ECO rounds
# keep the views above.
SIGNOFF_VIEW_REVISION := $(or $(REVISION),875)
# Derivative tall's partitions are signed off with their spare cells in,
# from the result of its spare stage (flow/eco.mk), as the ECO revisions are.
SIGNOFF_VIEW_DIR = $(BUILD)/$(LEVEL)/signoff_views/$(SIGNOFF_VIEW_REVISION)
ifneq ($(filter 910 1000 dir spare key ready tall,$(SIGNOFF_VIEW_REVISION)),)
SIGNOFF_VIEW_ODB = $(BUILD)/$(LEVEL)/eco$(SIGNOFF_VIEW_REVISION)/$(LEVEL).odb
SIGNOFF_VIEW_SDC = constraints/$(LEVEL)_$(SIGNOFF_VIEW_REVISION).sdc
SIGNOFF_VIEW_RUN = $(BUILD)/signoff/$(LEVEL)_$(SIGNOFF_VIEW_REVISION)
signoff_view_libs = $(ECO_LIBS_$(1))
else
SIGNOFF_VIEW_ODB = $(LAYOUT_RESULTS)/6_final.odb
SIGNOFF_VIEW_SDC = $(LAYOUT_SYNTH_DIR)/$(LEVEL).sdc
SIGNOFF_VIEW_RUN = $(BUILD)/signoff/$(LEVEL)
signoff_view_libs = $(VIEW_CELL_LIBS_$(1)) $(foreach macro,$(VIEW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
endif

signoff-views:
	@mkdir -p $(SIGNOFF_VIEW_DIR)
	@for corner in slow typical fast; do \
	  case $$corner in slow) spef=SS; libs='$(call signoff_view_libs,slow)';; \
	    typical) spef=TT; libs='$(call signoff_view_libs,typical)';; *) spef=FF; libs='$(call signoff_view_libs,fast)';; esac; \
	  test -f $(SIGNOFF_VIEW_RUN)/parasitics/$$spef.spef || { echo "no $(SIGNOFF_VIEW_RUN)/parasitics/$$spef.spef"; exit 1; }; \
	  VIEW_DESIGN=$(LEVEL) VIEW_CORNER=$$corner VIEW_DIR=$(SIGNOFF_VIEW_DIR) VIEW_MAX_LAYER=$(VIEW_MAX_LAYER) \
	  VIEW_ODB=$(SIGNOFF_VIEW_ODB) VIEW_SPEF=$(SIGNOFF_VIEW_RUN)/parasitics/$$spef.spef \
	  VIEW_SDC=$(SIGNOFF_VIEW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBS="$$libs" \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/abstract.tcl \
	    > $(SIGNOFF_VIEW_DIR)/$$corner.log 2>&1 || { tail -20 $(SIGNOFF_VIEW_DIR)/$$corner.log; exit 1; }; \
	  grep 'View minimum period' $(SIGNOFF_VIEW_DIR)/$$corner.log; \
	done

# Floorplan and scan targets, on the placed DEF and the settings
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_[RL]_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram*.lef \
  $(BUILD)/sge_lane$(LAYOUT_SUFFIX)/layout/views/sge_lane.lef $(BUILD)/sge_ingress$(LAYOUT_SUFFIX)/layout/views/sge_ingress.lef

# The newer of the placed and the globally placed DEF, so the check follows
# make gpl in CI as well as make place.
CHECK_DEF = $(shell ls -t $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_RESULTS)/3_3_place_gp.def 2>/dev/null | head -1)

check-floorplan:
	@test -n "$(CHECK_DEF)" || { echo "no placed DEF for $(LEVEL): run make gpl or make place"; exit 1; }
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(CHECK_DEF) \
	  --settings flow/common.mk flow/$(LAYOUT_NAME)/config.mk --chains $(LAYOUT_RESULTS)/scan_chains.txt \
	  --lef $(CHECK_LEFS) $(if $(findstring 3_3_place_gp,$(CHECK_DEF)),--global-placement) $(if $(LAYOUT_SUFFIX),--portrait) \
	  $(if $(and $(filter sge,$(LEVEL)),$(wildcard $(LAYOUT_RESULTS)/6_final.def)),--routed-def $(LAYOUT_RESULTS)/6_final.def)

# Layout picture of a level at a saved stage, drawn by the open tools. A
# palette of 32 colours keeps a routed top's picture near 60 KB.
PICTURE_STAGE ?= 3_place
PICTURE_PNG ?= $(LAYOUT_DIR)/$(LEVEL)_$(PICTURE_STAGE).png
PICTURE_WIDTH ?= 900

layout-picture:
	PICTURE_DEF=$(abspath $(LAYOUT_RESULTS)/$(PICTURE_STAGE).def) PICTURE_PNG=$(abspath $(PICTURE_PNG)) \
	PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(CHECK_LEFS))" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	convert $(PICTURE_PNG) -colors 32 PNG8:$(PICTURE_PNG)
	ls -l $(PICTURE_PNG)

# Picture of a level from its merged GDS. The SRAMs have no layout, so
# their outlines, and those of the partitions, are drawn from the placement
# and the LEF sizes.
# Derivative tall is drawn from the result of its spare stage.
GDS_PICTURE_GDS = $(if $(LAYOUT_SUFFIX),$(BUILD)/$(LEVEL)/eco$(REVISION)/$(LEVEL).gds,$(LAYOUT_RESULTS)/6_final.gds)
GDS_PICTURE_PNG ?= $(LAYOUT_DIR)/$(LEVEL)_gds.png
GDS_PICTURE_WIDTH ?= 600
GDS_PICTURE_HEIGHT ?= 400
GDS_PICTURE_LEFS = $(foreach macro,$(MACROS_sge_lane) $(MACROS_sge_ingress),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(if $(BLACKBOXES_$(LEVEL)),$(BUILD)/sge_lane$(LAYOUT_SUFFIX)/layout/views/sge_lane.lef $(BUILD)/sge_ingress$(LAYOUT_SUFFIX)/layout/views/sge_ingress.lef)

gds-picture:
	$(PYTHON_EXE) scripts/gds_picture.py --gds $(GDS_PICTURE_GDS) --lef $(GDS_PICTURE_LEFS) \
	  $(if $(BLACKBOXES_$(LEVEL)),--partitions $(BLACKBOXES_$(LEVEL))) --png $(GDS_PICTURE_PNG) \
	  --width $(GDS_PICTURE_WIDTH) --height $(GDS_PICTURE_HEIGHT)
	convert $(GDS_PICTURE_PNG) -colors 32 PNG8:$(GDS_PICTURE_PNG)
	ls -l $(GDS_PICTURE_PNG)
