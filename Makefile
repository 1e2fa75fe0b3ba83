BUILD := build
PYTHON ?= python3
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include tests/scan_shift.mk
include tests/reset_xcheck.mk

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LIB_DIR := $(BUILD)/lib
SYNTH_DIR := $(BUILD)/synth
CHECK_CELLS = $(PYTHON) scripts/check_cells.py --approved $(LIB_DIR)/approved.txt --design design.json

.PHONY: all lib synth checks ci bench signoff signoff-early handoff clean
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
# floorplan and scan targets, chains and reset on the final netlist
checks: $(SYNTH_NETLIST) $(PNR_DIR)/6_final.def
	$(CHECK_CELLS) $(SYNTH_NETLIST)
	$(CHECK_CELLS) $(PNR_DIR)/3_1_global.def
	$(CHECK_CELLS) $(PNR_DIR)/3_3_place.def
	$(CHECK_CELLS) $(PNR_DIR)/4_cts.def
	$(CHECK_CELLS) $(PNR_DIR)/5_2_route.def
	$(CHECK_CELLS) $(PNR_DIR)/5_3_eco.def
	$(CHECK_CELLS) $(PNR_DIR)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/6_final.def \
		--report $(PNR_DIR)/reports/check_floorplan_final.txt --chains $(PNR_DIR)/reports/scan_chains.tsv
	$(MAKE) scan-shift SCAN_NETLIST=$(PNR_DIR)/6_final.v
	$(MAKE) reset-xcheck RESET_NETLIST=$(PNR_DIR)/6_final.v

# hand-off views
HANDOFF := $(BUILD)/handoff
handoff: finish
	mkdir -p $(HANDOFF)
	cp $(PNR_DIR)/6_final.gds $(HANDOFF)/yucca_bf.gds
	cp $(PNR_DIR)/6_final.lef $(HANDOFF)/yucca_bf.lef
	cp $(PNR_DIR)/6_final.v $(HANDOFF)/yucca_bf.v
	cp $(PNR_DIR)/6_final_func_ss.lib $(HANDOFF)/yucca_bf_func_ss.lib
	cp $(PNR_DIR)/6_final_func_ff.lib $(HANDOFF)/yucca_bf_func_ff.lib
	cp $(PNR_DIR)/6_final_shift_ss.lib $(HANDOFF)/yucca_bf_shift_ss.lib
	cp $(PNR_DIR)/6_final_shift_ff.lib $(HANDOFF)/yucca_bf_shift_ff.lib
	cp $(PNR_DIR)/6_final_ss.spef $(HANDOFF)/yucca_bf_ss.spef
	cp $(PNR_DIR)/6_final_ff.spef $(HANDOFF)/yucca_bf_ff.spef
	cp $(PNR_DIR)/6_final.func.sdc $(HANDOFF)/yucca_bf.func.sdc
	cp $(PNR_DIR)/6_final.shift.sdc $(HANDOFF)/yucca_bf.shift.sdc
	cp constraints/pin_order.txt $(HANDOFF)/pin_order.txt
	cp $(LIB_DIR)/approved.txt $(HANDOFF)/approved.txt
	cp doc/cell_list.rst $(HANDOFF)/cell_list.rst

# bench and sign-off
bench:
	signoff run signoff/yucca_bf.toml --only lock,design,bench --out $(BUILD)/signoff/bench

signoff-early: $(PNR_DIR)/place_ci.ok
	signoff run signoff/yucca_bf.toml --early $(PNR_DIR)/3_1_global.def --out $(BUILD)/signoff/early

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: handoff checks
	signoff run signoff/yucca_bf.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# continuous integration: bench and mutants, the flow through global placement,
# equivalence of its netlist with the RTL, and the early sign-off of its constraints
ci: lib
	signoff run signoff/yucca_bf.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function
	$(MAKE) place-ci
	$(EQUIV_CMD) $(PNR_DIR)/3_1_global.v $(BUILD)/equiv
	signoff run signoff/yucca_bf.toml --early $(PNR_DIR)/3_1_global.def --out $(BUILD)/signoff/ci_early

clean:
	rm -rf $(BUILD)/*
