BUILD := build
PYTHON ?= python3
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include tests/scan_shift.mk
include tests/reset_xcheck.mk
include tests/handoff_sdc.mk

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LIB_DIR := $(BUILD)/lib
SYNTH_DIR := $(BUILD)/synth
CHECK_CELLS = $(PYTHON) scripts/check_cells.py --approved $(LIB_DIR)/approved.txt --design design.json

include eco/eco.mk

.PHONY: all lib synth checks census ci bench signoff signoff-early handoff clean
all: finish checks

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
$(BUILD)/stamps/synth.md5: $(RTL) design.json $(FUNC_SDC) tools/synth.tcl $(LIB_DIR)/dont_use.txt FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.md5
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(CHECK_CELLS) $@ | tee $(SYNTH_DIR)/check_cells.txt

synth: $(SYNTH_NETLIST)

# own checks: cells at every checkpoint (hold repair runs in the tree, route and ECO stages),
# floorplan and scan targets, strict constraints, chains and reset on the final netlist
.PHONY: check-cells check-floorplan check-constraints
checks: $(SYNTH_NETLIST) $(PNR_DIR)/6_final.def
	$(MAKE) check-cells check-floorplan check-constraints
	$(MAKE) scan-shift SCAN_NETLIST=$(PNR_DIR)/6_final.v
	$(MAKE) reset-xcheck RESET_NETLIST=$(PNR_DIR)/6_final.v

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

# cell census of the synthesized and the final netlist
# the stage layouts date the cells that the layout flow inserts
CENSUS_LEFS = $(foreach flavor,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_64x28.lef
CENSUS_STAGES = global=3_1_global place=3_3_place cts=4_cts route=5_2_route eco=5_3_eco
census: $(PNR_DIR)/reports/census.txt
$(PNR_DIR)/reports/census.txt: scripts/census.py design.json $(SYNTH_NETLIST) $(PNR_DIR)/6_final.def
	rm -f $@
	$(PYTHON) scripts/census.py --synth $(SYNTH_NETLIST) --netlist $(PNR_DIR)/6_final.v --def $(PNR_DIR)/6_final.def \
		--stage-report $(PNR_DIR)/reports/6_final.txt --design design.json $(addprefix --lef ,$(CENSUS_LEFS)) \
		$(foreach stage,$(CENSUS_STAGES),--stage-def $(subst =,=$(PNR_DIR)/,$(stage)).def) --out $@

# hand-off views
HANDOFF := $(BUILD)/handoff
MACRO_LIBERTY := $(foreach macro,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'),\
	$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,yucca_bf.gds yucca_bf.lef yucca_bf.v \
	yucca_bf_func_ss.lib yucca_bf_func_ff.lib yucca_bf_shift_ss.lib yucca_bf_shift_ff.lib \
	yucca_bf_ss.spef yucca_bf_ff.spef yucca_bf.func.sdc yucca_bf.shift.sdc \
	pin_order.txt scan_chains.tsv approved.txt cell_list.rst)
CLOCK_REPORTS := $(foreach corner,ss ff,$(PNR_DIR)/reports/clock_latency_$(corner).txt)
SDC_CHECKS := $(foreach mode,func shift,$(foreach corner,ss ff,$(PNR_DIR)/reports/handoff_sdc_$(mode)_$(corner).txt))

handoff: $(HANDOFF_FILES) $(SDC_CHECKS) $(PNR_DIR)/reports/views.txt $(CLOCK_REPORTS)
	find $(HANDOFF) -maxdepth 1 -type f $(foreach file,$(HANDOFF_FILES),! -name $(notdir $(file))) -print -delete
	$(PYTHON) scripts/check_handoff_list.py --doc doc/integration.rst --folder $(HANDOFF)

$(HANDOFF)/yucca_bf.%: $(PNR_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/yucca_bf_%: $(PNR_DIR)/6_final_%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pin_order.txt: constraints/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/approved.txt: $(LIB_DIR)/approved.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cell_list.rst: doc/cell_list.rst
	@mkdir -p $(@D)
	cp $< $@

# clock insertion at each corner, for the integration notes
$(PNR_DIR)/clock_report.md5: flow/report_clocks.tcl $(FLOW_COMMON) $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef

$(PNR_DIR)/reports/clock_latency_%.txt: $(PNR_DIR)/clock_report.md5
	VIEW_CORNER=$* $(PNR_RUN) -log $(PNR_DIR)/logs/clock_report_$*.log flow/report_clocks.tcl

# arcs of the timing views on the scan port
$(PNR_DIR)/view_check.md5: scripts/check_views.py $(VIEWS)

$(PNR_DIR)/reports/views.txt: $(PNR_DIR)/view_check.md5
	$(PYTHON) scripts/check_views.py --func $(filter %_func_ss.lib %_func_ff.lib,$(VIEWS)) \
		--shift $(filter %_shift_ss.lib %_shift_ff.lib,$(VIEWS)) --report $@ || { rm -f $@; exit 1; }

# scan chains as the final netlist has them
$(PNR_DIR)/scan_table.md5: scripts/scan_table.py $(PNR_DIR)/6_final.v $(PNR_DIR)/reports/scan_chains.tsv \
	$(LIB_DIR)/liberty.tsv

$(HANDOFF)/scan_chains.tsv: $(PNR_DIR)/scan_table.md5
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_table.py --netlist $(PNR_DIR)/6_final.v --liberty $(LIB_DIR)/liberty.tsv \
		--macro-liberty $(MACRO_LIBERTY) --stitched $(PNR_DIR)/reports/scan_chains.tsv --out $@

# read-back of the hand-off constraints, each mode at each corner in a fresh session
STA ?= sta
check_sdc = SDC_FILE=$(1) CORNER=$(2) REPORT=$(3) NETLIST=$(HANDOFF)/yucca_bf.v SPEF=$(HANDOFF)/yucca_bf_$(2).spef \
	LIBERTY_TABLE=$(LIB_DIR)/liberty.tsv MACRO_LIBERTY="$(MACRO_LIBERTY)" \
	$(STA) -no_init -no_splash -exit scripts/check_sdc.tcl > $(basename $(3)).log 2>&1; \
	status=$$?; grep -h "FAIL\|PASS" $(3) 2>/dev/null; \
	if [ $$status -ne 0 ] || ! tail -1 $(3) | grep -q "^PASS"; then rm -f $(3); exit 1; fi

define sdc_check_inputs
$(PNR_DIR)/sdc_check_$(1)_$(2).md5: scripts/check_sdc.tcl $(HANDOFF)/yucca_bf.$(1).sdc $(HANDOFF)/yucca_bf.v \
	$(HANDOFF)/yucca_bf_$(2).spef $(LIB_DIR)/liberty.tsv
endef
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call sdc_check_inputs,$(mode),$(corner)))))

$(PNR_DIR)/reports/handoff_sdc_%.txt: $(PNR_DIR)/sdc_check_%.md5
	$(call check_sdc,$(HANDOFF)/yucca_bf.$(firstword $(subst _, ,$*)).sdc,$(lastword $(subst _, ,$*)),$@)

# bench and sign-off
bench:
	signoff run signoff/yucca_bf.toml --only lock,design,bench --out $(BUILD)/signoff/bench

signoff-early: $(PNR_DIR)/place_ci.ok
	signoff run signoff/yucca_bf.toml --early $(PNR_DIR)/3_1_global.def --out $(BUILD)/signoff/early

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: handoff checks
	signoff run signoff/yucca_bf.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# continuous integration: the flow through global placement, bench, coverage, mutants and the
# faults that need no layout, equivalence of the placed netlist with the RTL, and the early
# sign-off of its constraints
ci: lib
	$(MAKE) place-ci
	signoff run signoff/yucca_bf.toml --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/ci_function
	$(EQUIV_CMD) $(PNR_DIR)/3_1_global.v $(BUILD)/equiv
	signoff run signoff/yucca_bf.toml --early $(PNR_DIR)/3_1_global.def --out $(BUILD)/signoff/ci_early

clean:
	rm -rf $(BUILD)/*
