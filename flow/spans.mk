# Spans of the placed top and ingress, included from the root Makefile

.PHONY: spans spans-top spans-ingress

# Inputs
# The placed databases of the revision's layout (REVISION=tall: build/LEVEL_tall),
# its partitions' slow views and the layout's constraints. SPAN_STAGE=4_cts
# reads the databases after the clock tree, which adds the clock arrival at
# every partition's clock pin.
SPAN_STAGE ?= 3_place
SPAN_THREADS ?= $(or $(THREADS),3)
span_results = $(BUILD)/$(1)$(LAYOUT_SUFFIX)/layout/results/asap7/$(1)$(LAYOUT_SUFFIX)/base
SPAN_TOP_ODB ?= $(call span_results,sge)/$(SPAN_STAGE).odb
SPAN_INGRESS_ODB ?= $(call span_results,sge_ingress)/$(SPAN_STAGE).odb
SPAN_TOP_REPORT ?= $(BUILD)/sge$(LAYOUT_SUFFIX)/layout/spans.rpt
SPAN_INGRESS_REPORT ?= $(BUILD)/sge_ingress$(LAYOUT_SUFFIX)/layout/spans.rpt
SPAN_TOP_SDC ?= constraints/sge$(LAYOUT_SUFFIX).sdc
SPAN_INGRESS_SDC ?= constraints/sge_ingress$(LAYOUT_SUFFIX).sdc
SPAN_VIEWS ?= $(foreach part,sge_ingress sge_lane,$(BUILD)/$(part)$(LAYOUT_SUFFIX)/layout/views/$(part)_slow.lib)
SPAN_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2201*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_211120.lib.gz))

# Mode, database, constraints, libraries, report
# The tool's log goes to a temporary file, since the report is the only
# file the run writes into the build.
define span_report
	@for file in $(2) $(3) $(4); do test -f $$file || { echo "no $$file"; exit 1; }; done
	@log=$$(mktemp); \
	SPAN_MODE=$(1) SPAN_ODB=$(2) SPAN_SDC=$(3) SPAN_LIBS='$(4)' SPAN_REPORT=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -no_init -threads $(SPAN_THREADS) flow/span_report.tcl > $$log 2>&1 \
	  || { tail -40 $$log; rm -f $$log $(5); exit 1; }; \
	rm -f $$log
	@cat $(5)
endef

# A view newer than the top's database would time the top against
# partitions other than those it was placed with, so the run stops.
spans-top:
	@for view in $(SPAN_VIEWS); do \
	  if [ -f $$view -a -f $(SPAN_TOP_ODB) -a $$view -nt $(SPAN_TOP_ODB) ]; then \
	    echo "$$view is newer than $(SPAN_TOP_ODB): place the top again"; exit 1; \
	  fi; \
	done
	$(call span_report,top,$(SPAN_TOP_ODB),$(SPAN_TOP_SDC),$(SPAN_CELL_LIBS) $(SPAN_VIEWS),$(SPAN_TOP_REPORT))

spans-ingress:
	$(call span_report,ingress,$(SPAN_INGRESS_ODB),$(SPAN_INGRESS_SDC),$(SPAN_CELL_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib,$(SPAN_INGRESS_REPORT))

spans: spans-top spans-ingress
