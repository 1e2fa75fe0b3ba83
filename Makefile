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

# cell checks at every checkpoint
checks: $(SYNTH_NETLIST) $(PNR_DIR)/6_final.def
	$(CHECK_CELLS) $(SYNTH_NETLIST)
	$(CHECK_CELLS) $(PNR_DIR)/6_final.def

# bench and sign-off
bench:
	signoff run signoff/yucca_bf.toml --only lock,design,bench --out $(BUILD)/signoff/bench

signoff-early: $(PNR_DIR)/place_ci.ok
	signoff run signoff/yucca_bf.toml --early $(PNR_DIR)/3_1_global.def --out $(BUILD)/signoff/early

signoff: finish checks
	signoff run signoff/yucca_bf.toml -j $(THREADS)

# continuous integration: bench and mutants, the flow through global placement,
# equivalence of its netlist with the RTL, and the early sign-off of its constraints
ci: lib
	signoff run signoff/yucca_bf.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_function
	$(MAKE) place-ci
	$(EQUIV_CMD) $(PNR_DIR)/3_1_global.v $(BUILD)/equiv
	signoff run signoff/yucca_bf.toml --early $(PNR_DIR)/3_1_global.def --out $(BUILD)/signoff/ci_early

clean:
	rm -rf $(BUILD)/*
