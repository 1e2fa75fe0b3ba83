BUILD := build
PYTHON ?= python3
THREADS ?= 8

# the part that a target builds: yucca_bf (four lines) or yucca_bf_lines8
PARTS := yucca_bf yucca_bf_lines8
PART ?= yucca_bf
ifeq ($(filter $(PART),$(PARTS)),)
$(error PART must be one of $(PARTS))
endif
include flow/parts/$(PART).mk
SYNTH_NETLIST := $(SYNTH_DIR)/yucca_bf.v

include tools/tools.mk
include flow/flow.mk
include tests/scan_shift.mk
include tests/reset_xcheck.mk
include tests/handoff_sdc.mk
include tests/rtl_checks.mk
include tests/rev_ties.mk
include tests/spares.mk

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
LIB_DIR := $(BUILD)/lib
CHECK_CELLS = $(PYTHON) scripts/check_cells.py --approved $(LIB_DIR)/approved.txt --design $(DESIGN_JSON)

.PHONY: all lib synth checks census ci bench signoff signoff-early handoff clean
.PHONY: part-all part-signoff part-ci
all: $(addprefix part-all-,$(PARTS))

part-all-%:
	$(MAKE) PART=$* finish checks

# approved cell list
$(BUILD)/stamps/lib.md5: scripts/cell_list.py FORCE
	@mkdir -p $(@D)
	@md5sum scripts/cell_list.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LIB_DIR)/approved.txt $(LIB_DIR)/dont_use.txt $(LIB_DIR)/liberty.tsv &: $(BUILD)/stamps/lib.md5
	$(PYTHON) scripts/cell_list.py --out $(LIB_DIR) --doc $(LIB_DIR)/cell_list.rst
	cmp -s $(LIB_DIR)/cell_list.rst doc/cell_list.rst || { echo "doc/cell_list.rst differs from the generated table"; exit 1; }

lib: $(LIB_DIR)/approved.txt

# synthesis
$(BUILD)/stamps/synth_$(PART).md5: $(RTL) $(DESIGN_JSON) $(FUNC_SDC) tools/synth.tcl $(LIB_DIR)/dont_use.txt FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(BUILD)/stamps/synth_$(PART).md5
	mkdir -p $(SYNTH_DIR)
	DESIGN_JSON=$(DESIGN_JSON) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(CHECK_CELLS) $@ | tee $(SYNTH_DIR)/check_cells.txt
	$(PYTHON) scripts/check_rev_ties.py $@ > $(SYNTH_DIR)/check_rev_ties.txt || { cat $(SYNTH_DIR)/check_rev_ties.txt; rm $@; exit 1; }

synth: $(SYNTH_NETLIST)

# own checks: cells at every checkpoint (hold repair runs in the tree, route and ECO stages),
# floorplan and scan targets, strict constraints, SRAM clock gates, revision ties and spare cells,
# chains and reset on the final netlist, and a metal change of the revision on a copy of it
.PHONY: check-cells check-floorplan check-constraints check-sram-clocks
checks: $(SYNTH_NETLIST) $(PNR_DIR)/6_final.def
	$(MAKE) check-cells check-floorplan check-constraints check-sram-clocks
	$(MAKE) check-rev-ties REV_TIE_NETLIST=$(PNR_DIR)/6_final.v
	$(MAKE) check-spares
	$(MAKE) scan-shift SCAN_NETLIST=$(PNR_DIR)/6_final.v
	$(MAKE) reset-xcheck RESET_NETLIST=$(PNR_DIR)/6_final.v
	$(MAKE) rev-metal-change

# these read what is built and rebuild nothing, so that a damaged copy of a result is judged as it is
check-cells:
	$(CHECK_CELLS) $(SYNTH_NETLIST)
	$(CHECK_CELLS) $(PNR_DIR)/3_1_global.def
	$(CHECK_CELLS) $(PNR_DIR)/3_3_place.def
	$(CHECK_CELLS) $(PNR_DIR)/4_cts.def
	$(CHECK_CELLS) $(PNR_DIR)/5_2_route.def
	$(CHECK_CELLS) $(PNR_DIR)/5_3_eco.def
	$(CHECK_CELLS) $(PNR_DIR)/6_final.def

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/6_final.def \
		--report $(PNR_DIR)/reports/check_floorplan_final.txt --chains $(PNR_DIR)/reports/scan_chains.tsv

check-constraints:
	$(PNR_RUN) -log $(PNR_DIR)/logs/check_constraints.log flow/check_constraints.tcl

check-sram-clocks:
	$(PYTHON) scripts/check_sram_clocks.py --netlist $(PNR_DIR)/6_final.v --stage tree \
		--report $(PNR_DIR)/reports/check_sram_clocks_final.txt

# cell census of the synthesized and the final netlist
# the stage layouts date the cells that the layout flow inserts
CENSUS_LEFS = $(foreach flavor,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_64x28.lef
CENSUS_STAGES = global=3_1_global place=3_3_place cts=4_cts route=5_2_route eco=5_3_eco
census: $(PNR_DIR)/reports/census.txt
$(PNR_DIR)/reports/census.txt: scripts/census.py $(DESIGN_JSON) $(SYNTH_NETLIST) $(PNR_DIR)/6_final.def
	rm -f $@
	$(PYTHON) scripts/census.py --synth $(SYNTH_NETLIST) --netlist $(PNR_DIR)/6_final.v --def $(PNR_DIR)/6_final.def \
		--stage-report $(PNR_DIR)/reports/6_final.txt --design $(DESIGN_JSON) $(addprefix --lef ,$(CENSUS_LEFS)) \
		$(foreach stage,$(CENSUS_STAGES),--stage-def $(subst =,=$(PNR_DIR)/,$(stage)).def) --out $@

# hand-off views
MACRO_LIBERTY := $(foreach macro,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))'),\
	$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
HANDOFF_NAMES := yucca_bf.gds yucca_bf.lef yucca_bf.v \
	yucca_bf_func_ss.lib yucca_bf_func_ff.lib yucca_bf_shift_ss.lib yucca_bf_shift_ff.lib \
	yucca_bf_ss.spef yucca_bf_ff.spef yucca_bf.func.sdc yucca_bf.shift.sdc \
	pin_order.txt scan_chains.tsv spare_cells.tsv revision_ties.tsv approved.txt cell_list.rst
STA ?= sta

# read-back of the hand-off constraints, each mode at each corner in a fresh session
# $(call check_sdc,SDC,CORNER,REPORT[,HANDOFF_FOLDER])
check_sdc = SDC_FILE=$(1) CORNER=$(2) REPORT=$(3) NETLIST=$(or $(4),$(HANDOFF))/yucca_bf.v \
	SPEF=$(or $(4),$(HANDOFF))/yucca_bf_$(2).spef LIBERTY_TABLE=$(LIB_DIR)/liberty.tsv MACRO_LIBERTY="$(MACRO_LIBERTY)" \
	$(STA) -no_init -no_splash -exit scripts/check_sdc.tcl > $(basename $(3)).log 2>&1; \
	status=$$?; grep -h "FAIL\|PASS" $(3) 2>/dev/null; \
	if [ $$status -ne 0 ] || ! tail -1 $(3) | grep -q "^PASS"; then rm -f $(3); exit 1; fi

# slews of the scan enable tree with the modes' constants lifted, a report beside the sign-off
.PHONY: scan-en-slew
scan-en-slew: $(HANDOFF)/yucca_bf.func.sdc $(HANDOFF)/yucca_bf.v $(HANDOFF)/yucca_bf_ss.spef
	SDC_FILE=$(HANDOFF)/yucca_bf.func.sdc CORNER=ss NETLIST=$(HANDOFF)/yucca_bf.v SPEF=$(HANDOFF)/yucca_bf_ss.spef \
		LIBERTY_TABLE=$(LIB_DIR)/liberty.tsv MACRO_LIBERTY="$(MACRO_LIBERTY)" \
		$(STA) -no_init -no_splash -exit scripts/scan_en_slew.tcl > $(PNR_DIR)/reports/scan_en_slew.log 2>&1
	grep -A4 "^max slew" $(PNR_DIR)/reports/scan_en_slew.log
	grep "^worst SE pin slew" $(PNR_DIR)/reports/scan_en_slew.log

# $(call handoff_rules,TARGET,LAYOUT_FOLDER,HANDOFF_FOLDER)
# the copies follow their source's content, not its date, so that a file left from an older layout
# never passes for the current one
define handoff_rules
.PHONY: $(1)
$(1): $(addprefix $(3)/,$(HANDOFF_NAMES)) \
	$(foreach mode,func shift,$(foreach corner,ss ff,$(2)/reports/handoff_sdc_$(mode)_$(corner).txt)) \
	$(2)/reports/views.txt $(foreach corner,ss ff,$(2)/reports/clock_latency_$(corner).txt)
	find $(3) -maxdepth 1 -type f $(foreach name,$(HANDOFF_NAMES),! -name $(name)) -print -delete
	$(PYTHON) scripts/check_handoff_list.py --doc doc/integration.rst --folder $(3)

$(3)/yucca_bf.%: $(2)/6_final.% FORCE
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$(3)/yucca_bf_%: $(2)/6_final_% FORCE
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$(3)/pin_order.txt: constraints/pin_order.txt FORCE
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$(3)/approved.txt: $(LIB_DIR)/approved.txt FORCE
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$(3)/cell_list.rst: doc/cell_list.rst FORCE
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

# spare cells and revision ties as the final layout holds them; the spare table fails the build on any
# difference from the settings and the insertion table
$(2)/spare_table.md5: scripts/check_spares.py flow/spares.tsv $(2)/reports/spares_placed.tsv $(2)/6_final.def $(2)/6_final.v

$(3)/spare_cells.tsv: $(2)/spare_table.md5
	@mkdir -p $$(@D)
	$(MAKE) check-spares PNR_DIR=$(2)
	cp $(2)/reports/spare_cells.tsv $$@

$(2)/rev_table.md5: scripts/check_rev_ties.py $(2)/6_final.v

$(3)/revision_ties.tsv: $(2)/rev_table.md5
	@mkdir -p $$(@D)
	$(PYTHON) scripts/check_rev_ties.py $(2)/6_final.v --table $$@

# clock insertion at each corner, for the integration notes
$(2)/clock_report.md5: flow/report_clocks.tcl $(FLOW_COMMON) $(2)/6_final.odb $(2)/6_final.spef

$(2)/reports/clock_latency_%.txt: $(2)/clock_report.md5
	PNR_DIR=$(2) REPORTS_DIR=$(2)/reports VIEW_CORNER=$$* $(PNR_RUN) -log $(2)/logs/clock_report_$$*.log \
		flow/report_clocks.tcl

# arcs of the timing views on the scan port
$(2)/view_check.md5: scripts/check_views.py $(foreach mode,func shift,$(foreach corner,ss ff,$(2)/6_final_$(mode)_$(corner).lib))

$(2)/reports/views.txt: $(2)/view_check.md5
	$(PYTHON) scripts/check_views.py --func $(2)/6_final_func_ss.lib $(2)/6_final_func_ff.lib \
		--shift $(2)/6_final_shift_ss.lib $(2)/6_final_shift_ff.lib --report $$@ || { rm -f $$@; exit 1; }

# scan chains as the final netlist has them
$(2)/scan_table.md5: scripts/scan_table.py $(2)/6_final.v $(2)/reports/scan_chains.tsv $(LIB_DIR)/liberty.tsv

$(3)/scan_chains.tsv: $(2)/scan_table.md5
	@mkdir -p $$(@D)
	$(PYTHON) scripts/scan_table.py --netlist $(2)/6_final.v --liberty $(LIB_DIR)/liberty.tsv \
		--macro-liberty $(MACRO_LIBERTY) --stitched $(2)/reports/scan_chains.tsv --out $$@

$(2)/reports/handoff_sdc_%.txt: $(2)/sdc_check_%.md5
	$$(call check_sdc,$(3)/yucca_bf.$$(firstword $$(subst _, ,$$*)).sdc,$$(lastword $$(subst _, ,$$*)),$$@,$(3))
endef

# $(call sdc_check_inputs,LAYOUT_FOLDER,HANDOFF_FOLDER,MODE,CORNER)
define sdc_check_inputs
$(1)/sdc_check_$(3)_$(4).md5: scripts/check_sdc.tcl $(2)/yucca_bf.$(3).sdc $(2)/yucca_bf.v \
	$(2)/yucca_bf_$(4).spef $(LIB_DIR)/liberty.tsv
endef

$(eval $(call handoff_rules,handoff-part,$(PNR_DIR),$(HANDOFF)))

# both parts' views, each in its own folder
handoff: $(addprefix handoff-,$(PARTS))

handoff-%:
	$(MAKE) PART=$* handoff-part
$(foreach mode,func shift,$(foreach corner,ss ff,\
	$(eval $(call sdc_check_inputs,$(PNR_DIR),$(HANDOFF),$(mode),$(corner)))))

# bounded proof that TX_COUNT counts modulo 2^16 and wraps from 0xFFFF to 0
PROOF_DIR = $(BUILD)/proof

.PHONY: proof
proof:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)
	cp tb/tx_count_wrap.sv tb/tx_count_wrap.sby tb/models/fakeram_256x64.v tb/models/fakeram7_64x28.v \
		$(RTL) $(PROOF_DIR)/
	# the proof's file list predates the revision ties, so their wrapper and cells go with the gate models
	cat tests/gate_models.v tests/rtl_cells.v rtl/bf_rev_tie.v > $(PROOF_DIR)/gate_models.v
	cd $(PROOF_DIR) && sby -f tx_count_wrap.sby prove cover

# bench and sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(PART)_bench

signoff-early: $(PNR_DIR)/place_ci.ok
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_1_global.def --out $(BUILD)/signoff/$(PART)_early

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
# the parts are judged one after the other, since each run needs most of the memory, and a part
# that fails does not keep the next from being judged
SIGNOFF_FLAGS ?=
signoff:
	status=0; for part in $(PARTS); do $(MAKE) PART=$$part part-signoff || status=1; done; exit $$status

signoff-%:
	$(MAKE) PART=$* part-signoff

part-signoff: handoff-part checks
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# continuous integration: the flow through global placement with the SRAM clock gates checked,
# bench, coverage, mutants and the faults that need no layout, the TX_COUNT wrap proof,
# equivalence of the placed netlist with the RTL, and the early sign-off of its constraints
ci: lib
	$(MAKE) place-ci
	$(MAKE) check-rev-ties REV_TIE_NETLIST=$(PNR_DIR)/3_1_global.v
	$(MAKE) check-spares SPARE_DEF=$(PNR_DIR)/3_1_global.def SPARE_NETLIST=$(PNR_DIR)/3_1_global.v
	$(MAKE) proof
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/ci_function
	$(EQUIV_CMD) --design $(DESIGN_JSON) --stages $(SYNTH_DIR)/stages $(PNR_DIR)/3_1_global.v $(BUILD)/equiv
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_1_global.def --out $(BUILD)/signoff/ci_early
	$(MAKE) PART=yucca_bf_lines8 ci-synth-bench

# the synthesized netlist with its SRAM clock gates checked, and the bench, for a part that CI does not lay out
ci-synth-bench: lib synth
	$(PYTHON) scripts/check_sram_clocks.py --netlist $(SYNTH_NETLIST) --stage placed \
		--report $(SYNTH_DIR)/check_sram_clocks.txt
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(PART)_bench

clean:
	rm -rf $(BUILD)/*
