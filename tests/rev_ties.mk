REV_TIE_NETLIST ?= $(SYNTH_NETLIST)
REV_TIE_TABLE ?=
REV_CHANGE_NETLIST ?= $(PNR_DIR)/6_final.v
REV_CHANGE_BIT ?= 1
REV_CHANGE_DIR := build/tests/rev_change/$(or $(PART),yucca_bf)
MACRO_MODELS ?= tb/models/fakeram_256x64.v tb/models/fakeram7_64x28.v

# ID of the part and of the changed copy, read when a rule runs
REV_DESIGN = $(or $(DESIGN_JSON),design.json)
REV_LINES = $(shell python3 -c 'import json; print((json.load(open("$(REV_DESIGN)")).get("defines") or {}).get("YUCCA_LINES", 4))')
REV_REVISION = $(shell sed -n 's/.*parameter *REVISION *= *\([0-9][0-9]*\).*/\1/p' rtl/yucca_bf.v)
REV_ID = $(shell python3 -c 'print(f"{0x59420000 + 256 * $(REV_REVISION) + $(REV_LINES):08x}")')
REV_MOVED_ID = $(shell python3 -c 'print(f"{0x$(REV_ID) ^ (1 << (8 + $(REV_CHANGE_BIT))):08x}")')

# $(call rev_change_sim,NETLIST,ID)
rev_change_sim = $(SIM_CMD) $(SIM_NETLIST_FLAGS) $(SIM_TOP_FLAG) rev_change tests/rev_change.sv tests/gate_models.v \
	$(SIM_CELL_MODELS) $(MACRO_MODELS) $(1) +expected_id=$(2) > $(basename $(1)).log 2>&1; \
	status=$$?; grep -h "^ID \|^REV CHANGE PASS" $(basename $(1)).log; \
	if [ $$status -ne 0 ] || ! grep -q "^REV CHANGE PASS" $(basename $(1)).log; then \
	  tail -20 $(basename $(1)).log; echo "REV CHANGE FAIL: $(1)"; exit 1; fi

.PHONY: check-rev-ties rev-metal-change
check-rev-ties:
	python3 scripts/check_rev_ties.py $(REV_TIE_NETLIST) $(if $(REV_TIE_TABLE),--table $(REV_TIE_TABLE))

# the netlist is copied, not made a prerequisite, so that make never rebuilds the layout for this test
rev-metal-change: $(SIM_CELL_MODELS)
	@test -f $(REV_CHANGE_NETLIST) || { echo "REV CHANGE FAIL: no netlist $(REV_CHANGE_NETLIST)"; exit 1; }
	@test -n "$(REV_REVISION)" || { echo "REV CHANGE FAIL: no REVISION parameter in rtl/yucca_bf.v"; exit 1; }
	rm -rf $(REV_CHANGE_DIR)
	mkdir -p $(REV_CHANGE_DIR)
	cp $(REV_CHANGE_NETLIST) $(REV_CHANGE_DIR)/unchanged.v
	python3 tests/cases/move_rev_tie.py $(REV_CHANGE_DIR)/unchanged.v $(REV_CHANGE_DIR)/moved_bit$(REV_CHANGE_BIT).v \
	  --bit $(REV_CHANGE_BIT)
	$(call rev_change_sim,$(REV_CHANGE_DIR)/unchanged.v,$(REV_ID))
	$(call rev_change_sim,$(REV_CHANGE_DIR)/moved_bit$(REV_CHANGE_BIT).v,$(REV_MOVED_ID))
