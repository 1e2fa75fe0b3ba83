RESET_DESIGN ?= $(or $(DESIGN_JSON),design.json)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESET_DESIGN)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"{name}={value}" for name, value in (json.load(open("$(RESET_DESIGN)")).get("defines") or {}).items()))')
SYNTH_NETLIST ?= build/synth/yucca_bf.v
RESET_NETLIST ?= $(SYNTH_NETLIST)
MACRO_MODELS ?= tb/models/fakeram_256x64.v tb/models/fakeram7_64x28.v

# RESET_DROP=UNIT runs the RTL test with that unit's reset taken out, which must fail
ifdef RESET_DROP
RESET_RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(filter %/$(RESET_DROP).v,$(file)),build/tests/no_reset/$(file),$(file)))
else
RESET_RTL_FILES := $(RTL_FILES)
endif

build/tests/no_reset/%.v: %.v
	mkdir -p $(@D)
	python3 tests/cases/drop_reset.py $< $@

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl: $(RESET_DESIGN) $(RESET_RTL_FILES)
	@test -n "$(RESET_RTL_FILES)" || { echo "RESET XCHECK FAIL: no RTL files read from $(RESET_DESIGN)"; exit 1; }
	$(SIM_CMD) $(SIM_TOP_FLAG) reset_xcheck $(addprefix $(SIM_DEFINE_FLAG),$(RTL_DEFINES)) tests/reset_xcheck.sv tests/gate_models.v tests/rtl_cells.v $(MACRO_MODELS) \
	  $(RESET_RTL_FILES)

reset-xcheck-netlist: $(SIM_CELL_MODELS) $(RESET_NETLIST)
	$(SIM_CMD) $(SIM_NETLIST_FLAGS) $(SIM_TOP_FLAG) reset_xcheck tests/reset_xcheck.sv tests/gate_models.v \
	  $(SIM_CELL_MODELS) $(MACRO_MODELS) $(RESET_NETLIST)
