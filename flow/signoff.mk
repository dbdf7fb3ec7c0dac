# Full sign-off of every revision, included from the root Makefile
#
# make signoff builds every level from its sources to GDS and runs the
# sign-off command on each, then the project's own checks. The 910 MHz
# revision follows by ECO rounds on the signed-off 875 MHz layouts, and the
# 1 GHz revision by ECO rounds on the signed-off 910 MHz results; each round
# reads the parasitics of its start's sign-off. Revision dir patches the
# 1 GHz ingress and takes the 1 GHz lane and top as they are, revision spare
# adds spare cells to every level of revision dir, revision key rewires
# spares of revision spare's ingress and takes its lane and top as they are,
# and revision ready does the same on revision key. Derivative tall lays
# revision ready's function out afresh in the portrait outline, from
# synthesis, and puts its spare cells in by revision spare's stage.
# Each sign-off run writes its figures to runs/signoff.csv.
#
# The steps form a graph, so that with make -j the partitions run side by
# side and a revision's partitions start as soon as their own start is
# signed off. Each partition's views for the top's sign-off are written
# from its own sign-off run's extraction, so the top of a revision comes
# after its partitions. A sign-off run or a check that fails is recorded
# and the graph goes on; the target fails at the end if any did.

.PHONY: signoff signoff-synth

SIGNOFF_REVISIONS := 875 910 1000 dir spare key ready tall
SIGNOFF_PARTITIONS := sge_lane sge_ingress
signoff_suffix = $(if $(filter 875,$(1)),,_$(1))
# The revision each ECO revision starts from
signoff_from_910 := 875
signoff_from_1000 := 910
signoff_from_dir := 1000
signoff_from_spare := dir
signoff_from_key := spare
signoff_from_ready := key
SIGNOFF_VERDICTS = $(BUILD)/signoff/verdicts

# Revisions signed off in full. SIGNOFF_FULL="tall" runs only the
# extraction of the others, which the ECOs after them start from, leaves
# out their own checks, and compares their DEFs with the released ones in
# runs/released_defs.txt. The seven revisions in full take about seven hours.
SIGNOFF_FULL ?= $(SIGNOFF_REVISIONS)
signoff_full = $(filter $(1),$(SIGNOFF_FULL))
SIGNOFF_MAKE = $(MAKE) --no-print-directory THREADS=$(THREADS) LAYOUT_THREADS=$(LAYOUT_THREADS)

signoff-synth:
	@$(SIGNOFF_MAKE) libs
	@for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF_MAKE) synth LEVEL=$$level || exit 1; \
	done

# Layouts of the 875 MHz revision
.PHONY: $(addprefix signoff-layout-,$(SIGNOFF_LEVELS))
$(addprefix signoff-layout-,$(SIGNOFF_PARTITIONS)): signoff-layout-%: signoff-synth
	@$(SIGNOFF_MAKE) views LEVEL=$*

signoff-layout-sge: $(addprefix signoff-layout-,$(SIGNOFF_PARTITIONS))
	@$(SIGNOFF_MAKE) layout LEVEL=sge

# One sign-off run: $(1) level, $(2) revision. Its verdict goes to
# build/signoff/verdicts/NAME. The top first writes its partitions' views
# from their sign-off extraction.
define signoff_run
.PHONY: signoff-run-$(1)$(call signoff_suffix,$(2))
signoff-run-$(1)$(call signoff_suffix,$(2)): $(if $(filter 875,$(2)),signoff-layout-$(1),signoff-eco-$(1)-$(2)) \
    $(if $(filter sge,$(1)),$(foreach part,$(SIGNOFF_PARTITIONS),signoff-run-$(part)$(call signoff_suffix,$(2))))
	@mkdir -p $(SIGNOFF_VERDICTS)
	@echo "sign-off $(1)$(call signoff_suffix,$(2)) started $$$$(date -u +%H:%M:%S)"
	@status=0; \
	$(if $(filter sge,$(1)),for part in $(SIGNOFF_PARTITIONS); do \
	  $(SIGNOFF_MAKE) signoff-views LEVEL=$$$$part REVISION=$(2) || status=1; \
	done;) \
	signoff run signoff/$(1)$(call signoff_suffix,$(2)).toml --out $(BUILD)/signoff/$(1)$(call signoff_suffix,$(2)) \
	  -j $(SIGNOFF_JOBS) $(if $(call signoff_full,$(2)),$(SIGNOFF_RECORD),--only parasitics) \
	  > $(SIGNOFF_VERDICTS)/$(1)$(call signoff_suffix,$(2)).log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_VERDICTS)/$(1)$(call signoff_suffix,$(2)).log; \
	echo $$$$status > $(SIGNOFF_VERDICTS)/$(1)$(call signoff_suffix,$(2))
endef

# ECO rounds of a revision: $(1) level, $(2) revision. They read the
# parasitics of the start's sign-off; the top also takes its partitions'
# results of the same revision.
define signoff_eco
.PHONY: signoff-eco-$(1)-$(2)
signoff-eco-$(1)-$(2): signoff-run-$(1)$(call signoff_suffix,$(signoff_from_$(2))) \
    $(if $(filter sge,$(1)),$(foreach part,$(SIGNOFF_PARTITIONS),signoff-eco-$(part)-$(2)))
	$(if $(filter $(PATCHED_REVISIONS),$(2)),@$(SIGNOFF_MAKE) $(BUILD)/source_$(or $(PATCH_COPY_$(2)),$(2))/applied REVISION=$(2))
	@$(SIGNOFF_MAKE) -j1 eco LEVEL=$(1) REVISION=$(2)
endef

$(foreach revision,$(SIGNOFF_REVISIONS),$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_run,$(level),$(revision)))))
$(foreach revision,910 1000 dir spare key ready,$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_eco,$(level),$(revision)))))

# Layouts of derivative tall, from revision ready's sources, and its spare
# stage on each. The top is laid out on its partitions' routed views, and
# its spare stage times them with theirs.
.PHONY: $(addprefix signoff-layout-tall-,$(SIGNOFF_LEVELS)) $(addprefix signoff-eco-,$(addsuffix -tall,$(SIGNOFF_LEVELS)))
$(addprefix signoff-layout-tall-,$(SIGNOFF_PARTITIONS)): signoff-layout-tall-%: signoff-synth
	@$(SIGNOFF_MAKE) $(BUILD)/source_ready/applied REVISION=tall
	@$(SIGNOFF_MAKE) synth LEVEL=$* REVISION=tall
	@$(SIGNOFF_MAKE) views LEVEL=$* REVISION=tall

signoff-layout-tall-sge: $(addprefix signoff-layout-tall-,$(SIGNOFF_PARTITIONS))
	@$(SIGNOFF_MAKE) layout LEVEL=sge REVISION=tall

$(addprefix signoff-eco-,$(addsuffix -tall,$(SIGNOFF_PARTITIONS))): signoff-eco-%-tall: signoff-layout-tall-%
	@$(SIGNOFF_MAKE) -j1 eco LEVEL=$* REVISION=tall

signoff-eco-sge-tall: signoff-layout-tall-sge $(addprefix signoff-eco-,$(addsuffix -tall,$(SIGNOFF_PARTITIONS)))
	@$(SIGNOFF_MAKE) -j1 eco LEVEL=sge REVISION=tall

# Own checks of a revision, once its top is signed off
.PHONY: $(addprefix signoff-checks-,$(SIGNOFF_REVISIONS))
define signoff_checks
signoff-checks-$(1): signoff-run-sge$(call signoff_suffix,$(1))
	@mkdir -p $(SIGNOFF_VERDICTS)
	@status=0; $(SIGNOFF_MAKE) checks REVISION=$(1) > $(SIGNOFF_VERDICTS)/checks_$(1).log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_VERDICTS)/checks_$(1).log; echo $$$$status > $(SIGNOFF_VERDICTS)/checks_$(1)
endef

$(foreach revision,$(SIGNOFF_REVISIONS),$(eval $(call signoff_checks,$(revision))))

SIGNOFF_NAMES = $(foreach revision,$(SIGNOFF_REVISIONS),$(foreach level,$(SIGNOFF_LEVELS),$(level)$(call signoff_suffix,$(revision))) \
  $(if $(call signoff_full,$(revision)),checks_$(revision)))
SIGNOFF_PARTIAL_NAMES = $(foreach revision,$(filter-out $(SIGNOFF_FULL),$(SIGNOFF_REVISIONS)),\
  $(foreach level,$(SIGNOFF_LEVELS),$(level)$(call signoff_suffix,$(revision))))

# DEFs of the revisions left out, against the released ones
# make released-defs writes the list from a build of the release, whose
# DEFs were first compared with the release run's own record.
RELEASED_DEFS := runs/released_defs.txt
RELEASED_REVISIONS := 875 910 1000 dir spare key ready
released_def = $(if $(filter 875,$(1)),$(BUILD)/$(2)/layout/results/asap7/$(2)/base/6_final.def,$(BUILD)/$(2)/eco$(1)/$(2).def)

.PHONY: released-defs
released-defs:
	@{ echo "# DEFs of revisions $(RELEASED_REVISIONS), written by make released-defs"; \
	  sha256sum $(foreach revision,$(RELEASED_REVISIONS),$(foreach level,$(SIGNOFF_LEVELS),$(call released_def,$(revision),$(level)))); } > $(RELEASED_DEFS)
	@cat $(RELEASED_DEFS)
.PHONY: signoff-defs
signoff-defs:
	@grep -v '^#' $(RELEASED_DEFS) | grep -E '$(subst $(eval) ,|,$(foreach revision,$(filter-out $(SIGNOFF_FULL),$(SIGNOFF_REVISIONS)),/$(if $(filter 875,$(revision)),layout,eco$(revision))/))' \
	  | sha256sum -c - > $(SIGNOFF_VERDICTS)/released_defs.log 2>&1; status=$$?; \
	grep -c ': OK$$' $(SIGNOFF_VERDICTS)/released_defs.log | sed 's/$$/ DEFs equal to the released ones/'; \
	grep -v ': OK$$' $(SIGNOFF_VERDICTS)/released_defs.log || true; echo $$status > $(SIGNOFF_VERDICTS)/released_defs

signoff:
	@rm -rf $(SIGNOFF_VERDICTS)
	@$(MAKE) --no-print-directory -k $(foreach revision,$(SIGNOFF_REVISIONS),$(if $(call signoff_full,$(revision)),signoff-checks-$(revision),signoff-run-sge$(call signoff_suffix,$(revision)))); \
	$(if $(SIGNOFF_PARTIAL_NAMES),$(MAKE) --no-print-directory signoff-defs;) \
	failed=0; \
	for name in $(SIGNOFF_NAMES) $(if $(SIGNOFF_PARTIAL_NAMES),released_defs); do \
	  verdict=$$(cat $(SIGNOFF_VERDICTS)/$$name 2>/dev/null || echo missing); \
	  partial=$$(case " $(SIGNOFF_PARTIAL_NAMES) " in *" $$name "*) echo ', extraction only';; esac); \
	  echo "$$name: $$(case $$verdict in 0) echo passed;; missing) echo 'not run';; *) echo failed;; esac)$$partial"; \
	  [ "$$verdict" = 0 ] || failed=1; \
	done | tee $(BUILD)/signoff/verdicts.rpt; \
	! grep -qE 'failed|not run' $(BUILD)/signoff/verdicts.rpt
