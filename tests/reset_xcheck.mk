RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST ?= build/synth/yucca_bf.v
RESET_NETLIST ?= $(SYNTH_NETLIST)
MACRO_MODELS ?= tb/models/fakeram_256x64.v tb/models/fakeram7_64x28.v

# RESET_DROP=UNIT runs the RTL test with that unit's reset taken out, which must fail
ifdef RESET_DROP
RESET_RTL_FILES := $(patsubst rtl/$(RESET_DROP).v,build/tests/no_reset/$(RESET_DROP).v,$(RTL_FILES))
else
RESET_RTL_FILES := $(RTL_FILES)
endif

build/tests/no_reset/%.v: rtl/%.v
	mkdir -p $(@D)
	python3 tests/cases/drop_reset.py $< $@

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl: $(RESET_RTL_FILES)
	$(SIM_CMD) $(SIM_TOP_FLAG) reset_xcheck tests/reset_xcheck.sv tests/gate_models.v $(MACRO_MODELS) $(RESET_RTL_FILES)

reset-xcheck-netlist: $(SIM_CELL_MODELS) $(RESET_NETLIST)
	$(SIM_CMD) $(SIM_NETLIST_FLAGS) $(SIM_TOP_FLAG) reset_xcheck tests/reset_xcheck.sv tests/gate_models.v \
	  $(SIM_CELL_MODELS) $(MACRO_MODELS) $(RESET_NETLIST)
