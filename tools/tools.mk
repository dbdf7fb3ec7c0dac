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

# Revision dir against the released RTL
# The patched copy is cut back to the released decode (valid_seen read as
# valid_q, item_select as item_kind) and proved register by register against
# the frozen RTL and against its own bit-level form. The induction run shows
# that both cuts hold in the patched decode from the clock after a reset on,
# while no valid west beat carries a keyed direction header. With
# DIR_KEY_FILTER=0 that filter is left out and the run has to fail.
DIR_SOURCE ?= $(BUILD)/source_dir
DIR_EQUIV = $(BUILD)/equiv/dir_rtl
DIR_KEY_FILTER ?= 1
DIR_RTL_FILES = $(wildcard $(call design_list,sge_ingress,files))
DIR_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

.PHONY: equiv-dir-rtl
equiv-dir-rtl: $(CELL_LIBS)
	@test -d $(DIR_SOURCE)/rtl || { echo "no patched sources in $(DIR_SOURCE)"; exit 1; }
	@set -e; root=$$(pwd); patched=$$(realpath $(DIR_SOURCE)); work=$$(realpath -m $(DIR_EQUIV)); \
	rm -rf $$work; mkdir -p $$work/in $$work/cut $$work/hold; \
	cp -r $$patched/rtl $$work/cut/; \
	sed -i 's/^  assign valid_seen = valid_q && !direction_wait;$$/  assign valid_seen = valid_q;/' $$work/cut/rtl/ingress/ing_parse.sv; \
	sed -i 's/^  assign item_select = direction_columns || (item_kind && !direction_rows);$$/  assign item_select = item_kind;/' $$work/cut/rtl/ingress/ing_prob.sv; \
	cuts=$$(diff -r $$patched/rtl $$work/cut/rtl | grep -c '^>' || true); \
	test "$$cuts" = 2 || { echo "the cuts changed $$cuts lines of $(DIR_SOURCE)/rtl, not 2"; exit 1; }; \
	echo 'gatesyn references: frozen and cut RTL'; \
	$(SYNTH_EXE) ref --top sge_ingress --blackbox fakeram_256x128 -o $$work/in/frozen.v \
	  --findings $$work/in/frozen.findings rtl/macros/fakeram_256x128.v $(DIR_RTL_FILES) > $$work/ref_frozen.log 2>&1 || { tail -20 $$work/ref_frozen.log; exit 1; }; \
	$(SYNTH_EXE) ref --top sge_ingress --blackbox fakeram_256x128 -o $$work/in/cut.v \
	  --findings $$work/in/cut.findings rtl/macros/fakeram_256x128.v $(addprefix $$work/cut/,$(DIR_RTL_FILES)) > $$work/ref_cut.log 2>&1 || { tail -20 $$work/ref_cut.log; exit 1; }; \
	echo 'gatesyn cut RTL -> bit level'; \
	$(SYNTH_EXE) --top sge_ingress $(addprefix --lib ,$(CELL_LIBS) $(DIR_MACRO_LIB)) --threads $(THREADS) \
	  --same-polarity --registers keep --block --dump blast=$$work/in/cut.gates.v --stop-after blast \
	  -o $$work/cut/sge_ingress.v $(addprefix $$work/cut/,$(DIR_RTL_FILES)) > $$work/blast.log 2>&1 || { tail -20 $$work/blast.log; exit 1; }; \
	status=0; \
	for golden in frozen cut; do \
	  echo "eqcheck $$golden RTL against the cut bit level, register by register"; \
	  sed -e "s|@GOLDEN@|$$golden|g" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|1800|" \
	    tools/equiv/dir_rtl.yaml > $$work/$$golden.yaml; \
	  (cd $$work && $(EQUIV_EXE) --config $$golden.yaml > $$golden.out 2>&1) || status=1; \
	  grep -h 'Verdict' $$work/$$golden.out || tail -5 $$work/$$golden.out; \
	done; \
	echo "sby hold of the cuts, KEY_FILTER=$(DIR_KEY_FILTER)"; \
	printf '%s\n' '[options]' 'mode prove' 'depth 4' '' '[engines]' 'smtbmc yices' '' '[script]' \
	  "read_slang $$patched/rtl/common/sge_fp32_div.sv $$patched/rtl/ingress/ing_parse.sv $$root/eco/dir/unkeyed_west.sv $$root/eco/dir/direction_hold.sv --top direction_hold -G KEY_FILTER=$(DIR_KEY_FILTER)" \
	  'prep -top direction_hold' > $$work/hold/hold.sby; \
	(cd $$work/hold && sby -f hold.sby > sby.out 2>&1) || status=1; \
	grep -E 'failed assertion|summary: successful|DONE' $$work/hold/sby.out || tail -5 $$work/hold/sby.out; \
	exit $$status

# Revision key against the frozen RTL and against revision dir
# Against the frozen RTL as for revision dir: a copy cut back to the
# released decode, proved register by register, and an induction on the
# decode while no valid west beat carries both key halves. Against dir: a
# copy whose compare is cut back to dir's 32 bits, proved register by
# register against dir's RTL, and an induction that the readers of
# header_unkeyed_q act as on dir's compare while no valid type-5 beat
# carries the low half alone. With KEY_FILTER=0 both inductions must fail.
KEY_SOURCE ?= $(BUILD)/source_key
KEY_EQUIV = $(BUILD)/equiv/key_rtl
KEY_FILTER ?= 1

.PHONY: equiv-key-rtl
equiv-key-rtl: $(CELL_LIBS)
	@for source in $(KEY_SOURCE) $(DIR_SOURCE); do \
	  test -d $$source/rtl || { echo "no patched sources in $$source"; exit 1; }; \
	done
	@set -e; root=$$(pwd); key=$$(realpath $(KEY_SOURCE)); dir=$$(realpath $(DIR_SOURCE)); \
	work=$$(realpath -m $(KEY_EQUIV)); \
	rm -rf $$work; mkdir -p $$work/in $$work/frozen_cut $$work/dir_cut $$work/hold; \
	cp -r $$key/rtl $$work/frozen_cut/; \
	sed -i 's/^  assign valid_seen = valid_q && !direction_wait;$$/  assign valid_seen = valid_q;/' $$work/frozen_cut/rtl/ingress/ing_parse.sv; \
	sed -i 's/^  assign item_select = direction_columns || (item_kind && !direction_rows);$$/  assign item_select = item_kind;/' $$work/frozen_cut/rtl/ingress/ing_prob.sv; \
	cuts=$$(diff -r $$key/rtl $$work/frozen_cut/rtl | grep -c '^>' || true); \
	test "$$cuts" = 2 || { echo "the frozen cut changed $$cuts lines of $(KEY_SOURCE)/rtl, not 2"; exit 1; }; \
	cp -r $$key/rtl $$work/dir_cut/; \
	sed -i '/(w_data\[63:32\] == DIRECTION_KEY) &&$$/{N;s/ &&\n *(w_data\[95:64\] == DIRECTION_KEY_HIGH));$$/);/}' $$work/dir_cut/rtl/ingress/ing_parse.sv; \
	cuts=$$(diff -r $$key/rtl $$work/dir_cut/rtl | grep -c '^[<>]' || true); \
	test "$$cuts" = 3 || { echo "the dir cut changed $$cuts lines of $(KEY_SOURCE)/rtl, not 2 into 1"; exit 1; }; \
	for design in frozen frozen_cut dir dir_cut; do \
	  case $$design in frozen) from=$$root ;; dir) from=$$dir ;; *) from=$$work/$$design ;; esac; \
	  echo "gatesyn reference: $$design RTL"; \
	  $(SYNTH_EXE) ref --top sge_ingress --blackbox fakeram_256x128 -o $$work/in/$$design.v \
	    --findings $$work/in/$$design.findings rtl/macros/fakeram_256x128.v $(addprefix $$from/,$(DIR_RTL_FILES)) \
	    > $$work/ref_$$design.log 2>&1 || { tail -20 $$work/ref_$$design.log; exit 1; }; \
	done; \
	for cut in frozen_cut dir_cut; do \
	  echo "gatesyn $$cut RTL -> bit level"; \
	  $(SYNTH_EXE) --top sge_ingress $(addprefix --lib ,$(CELL_LIBS) $(DIR_MACRO_LIB)) --threads $(THREADS) \
	    --same-polarity --registers keep --block --dump blast=$$work/in/$$cut.gates.v --stop-after blast \
	    -o $$work/$$cut/sge_ingress.v $(addprefix $$work/$$cut/,$(DIR_RTL_FILES)) > $$work/blast_$$cut.log 2>&1 \
	    || { tail -20 $$work/blast_$$cut.log; exit 1; }; \
	done; \
	status=0; \
	for pair in frozen:frozen_cut frozen_cut:frozen_cut dir:dir_cut dir_cut:dir_cut; do \
	  golden=$${pair%%:*}; cut=$${pair#*:}; \
	  echo "eqcheck $$golden RTL against the $$cut bit level, register by register"; \
	  sed -e "s|@GOLDEN@|$$golden|g" -e "s|@CUT@|$$cut|g" -e "s|@JOB@|$${golden}_$$cut|g" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|1800|" tools/equiv/key_rtl.yaml > $$work/$${golden}_$$cut.yaml; \
	  (cd $$work && $(EQUIV_EXE) --config $${golden}_$$cut.yaml > $${golden}_$$cut.out 2>&1) || status=1; \
	  grep -h 'Verdict' $$work/$${golden}_$$cut.out || tail -5 $$work/$${golden}_$$cut.out; \
	done; \
	for against in 0 1; do \
	  echo "sby hold of the cuts, AGAINST_DIR=$$against KEY_FILTER=$(KEY_FILTER)"; \
	  printf '%s\n' '[options]' 'mode prove' 'depth 4' '' '[engines]' 'smtbmc yices' '' '[script]' \
	    "read_slang $$key/rtl/common/sge_fp32_div.sv $$key/rtl/ingress/ing_parse.sv $$root/eco/key/full_key_west.sv $$root/eco/key/half_key_west.sv $$root/eco/key/key_hold.sv --top key_hold -G AGAINST_DIR=$$against -G KEY_FILTER=$(KEY_FILTER)" \
	    'prep -top key_hold' > $$work/hold/hold_$$against.sby; \
	  (cd $$work/hold && sby -f hold_$$against.sby > sby_$$against.out 2>&1) || status=1; \
	  grep -E 'failed assertion|summary: successful|DONE' $$work/hold/sby_$$against.out || tail -5 $$work/hold/sby_$$against.out; \
	done; \
	exit $$status

# Revision ready against revision key and against the frozen RTL
# An induction on the decode shows that its body count equals the beats
# still owed and that w_ready rises for a body beat exactly when one is owed.
# For the equivalences a copy of the ready RTL has the new term cut out
# (body_next_ready read as body_next), and for the frozen RTL the two cuts
# of revision key as well. Each cut is proved register by register against
# key's or the frozen RTL, and an induction shows that the term never acts
# while w_valid is high in every cycle in which ready_body is. With
# READY_FAIL=1 the count is proved on key's decode and the hold inductions
# lose the w_valid filter, and all three must fail.
READY_SOURCE ?= $(BUILD)/source_ready
READY_EQUIV = $(BUILD)/equiv/ready_rtl
READY_FAIL ?= 0

.PHONY: equiv-ready-rtl
equiv-ready-rtl: $(CELL_LIBS)
	@for source in $(READY_SOURCE) $(KEY_SOURCE); do \
	  test -d $$source/rtl || { echo "no patched sources in $$source"; exit 1; }; \
	done
	@set -e; root=$$(pwd); ready=$$(realpath $(READY_SOURCE)); key=$$(realpath $(KEY_SOURCE)); \
	work=$$(realpath -m $(READY_EQUIV)); \
	rm -rf $$work; mkdir -p $$work/in $$work/key_cut $$work/frozen_cut $$work/hold; \
	cp -r $$ready/rtl $$work/key_cut/; \
	sed -i 's/^  assign body_next_ready = body_next || (body_owed \&\& !w_valid);$$/  assign body_next_ready = body_next;/' $$work/key_cut/rtl/ingress/ing_parse.sv; \
	cuts=$$(diff -r $$ready/rtl $$work/key_cut/rtl | grep -c '^>' || true); \
	test "$$cuts" = 1 || { echo "the key cut changed $$cuts lines of $(READY_SOURCE)/rtl, not 1"; exit 1; }; \
	cp -r $$work/key_cut/rtl $$work/frozen_cut/; \
	sed -i 's/^  assign valid_seen = valid_q && !direction_wait;$$/  assign valid_seen = valid_q;/' $$work/frozen_cut/rtl/ingress/ing_parse.sv; \
	sed -i 's/^  assign item_select = direction_columns || (item_kind && !direction_rows);$$/  assign item_select = item_kind;/' $$work/frozen_cut/rtl/ingress/ing_prob.sv; \
	cuts=$$(diff -r $$ready/rtl $$work/frozen_cut/rtl | grep -c '^>' || true); \
	test "$$cuts" = 3 || { echo "the frozen cut changed $$cuts lines of $(READY_SOURCE)/rtl, not 3"; exit 1; }; \
	for design in frozen frozen_cut key key_cut; do \
	  case $$design in frozen) from=$$root ;; key) from=$$key ;; *) from=$$work/$$design ;; esac; \
	  echo "gatesyn reference: $$design RTL"; \
	  $(SYNTH_EXE) ref --top sge_ingress --blackbox fakeram_256x128 -o $$work/in/$$design.v \
	    --findings $$work/in/$$design.findings rtl/macros/fakeram_256x128.v $(addprefix $$from/,$(DIR_RTL_FILES)) \
	    > $$work/ref_$$design.log 2>&1 || { tail -20 $$work/ref_$$design.log; exit 1; }; \
	done; \
	for cut in frozen_cut key_cut; do \
	  echo "gatesyn $$cut RTL -> bit level"; \
	  $(SYNTH_EXE) --top sge_ingress $(addprefix --lib ,$(CELL_LIBS) $(DIR_MACRO_LIB)) --threads $(THREADS) \
	    --same-polarity --registers keep --block --dump blast=$$work/in/$$cut.gates.v --stop-after blast \
	    -o $$work/$$cut/sge_ingress.v $(addprefix $$work/$$cut/,$(DIR_RTL_FILES)) > $$work/blast_$$cut.log 2>&1 \
	    || { tail -20 $$work/blast_$$cut.log; exit 1; }; \
	done; \
	status=0; \
	for pair in frozen:frozen_cut frozen_cut:frozen_cut key:key_cut key_cut:key_cut; do \
	  golden=$${pair%%:*}; cut=$${pair#*:}; \
	  echo "eqcheck $$golden RTL against the $$cut bit level, register by register"; \
	  sed -e "s|@GOLDEN@|$$golden|g" -e "s|@CUT@|$$cut|g" -e "s|@JOB@|$${golden}_$$cut|g" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|1800|" tools/equiv/ready_rtl.yaml > $$work/$${golden}_$$cut.yaml; \
	  (cd $$work && $(EQUIV_EXE) --config $${golden}_$$cut.yaml > $${golden}_$$cut.out 2>&1) || status=1; \
	  grep -h 'Verdict' $$work/$${golden}_$$cut.out || tail -5 $$work/$${golden}_$$cut.out; \
	done; \
	decode=$$ready; name=ready; \
	if [ "$(READY_FAIL)" = 1 ]; then decode=$$key; name=key; fi; \
	echo "sby count of the body beats on $$name's decode"; \
	printf '%s\n' '[options]' 'mode prove' 'depth 12' '' '[engines]' 'smtbmc yices' '' '[script]' \
	  "read_slang $$decode/rtl/common/sge_fp32_div.sv $$decode/rtl/ingress/ing_parse.sv $$root/eco/ready/ready_count.sv --top ready_count" \
	  'prep -top ready_count' > $$work/hold/count.sby; \
	(cd $$work/hold && sby -f count.sby > sby_count.out 2>&1) || status=1; \
	grep -E 'failed assertion|summary: successful|DONE' $$work/hold/sby_count.out || tail -5 $$work/hold/sby_count.out; \
	filter=$$([ "$(READY_FAIL)" = 1 ] && echo 0 || echo 1); \
	for against in 0 1; do \
	  echo "sby hold of the cuts, AGAINST_FROZEN=$$against VALID_FILTER=$$filter"; \
	  printf '%s\n' '[options]' 'mode prove' 'depth 12' '' '[engines]' 'smtbmc yices' '' '[script]' \
	    "read_slang $$ready/rtl/common/sge_fp32_div.sv $$ready/rtl/ingress/ing_parse.sv $$root/eco/key/full_key_west.sv $$root/eco/ready/steady_west.sv $$root/eco/ready/ready_hold.sv --top ready_hold -G AGAINST_FROZEN=$$against -G VALID_FILTER=$$filter" \
	    'prep -top ready_hold' > $$work/hold/hold_$$against.sby; \
	  (cd $$work/hold && sby -f hold_$$against.sby > sby_$$against.out 2>&1) || status=1; \
	  grep -E 'failed assertion|summary: successful|DONE' $$work/hold/sby_$$against.out || tail -5 $$work/hold/sby_$$against.out; \
	done; \
	exit $$status
