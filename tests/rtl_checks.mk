RTL_CHECK_DESIGN ?= $(or $(DESIGN_JSON),design.json)
RTL_CHECK_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RTL_CHECK_DESIGN)"))["files"]))')
RTL_CHECK_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"{name}={value}" for name, value in (json.load(open("$(RTL_CHECK_DESIGN)")).get("defines") or {}).items()))')
RTL_CHECK_TOP := $(shell python3 -c 'import json; print(json.load(open("$(RTL_CHECK_DESIGN)"))["bench"]["top"])')
RTL_CHECK_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RTL_CHECK_DESIGN)"))["bench"]["files"]))')
RTL_CHECK_PERIOD := $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("$(RTL_CHECK_DESIGN)"))["clocks"] if clock["port"] == "clk_core"))')
RTL_CHECK_TEST ?= +test=pair_latency,carry
MACRO_MODELS ?= tb/models/fakeram_256x64.v tb/models/fakeram7_64x28.v

# unit that each fault edits
RTL_FAULT_UNIT_drop_pair_timeout := bf_transpose
RTL_FAULT_UNIT_hold_written_word := bf_transpose
RTL_FAULT_UNIT_skip_output_time := bf_col_pass
RTL_FAULTS := drop_pair_timeout hold_written_word skip_output_time

# RTL_FAULT=NAME runs the bench with the copy that tests/cases/NAME.py makes of its unit, which
# must stop with the message of the check that the fault breaks
RTL_FAULT_DIR := build/tests/rtl_fault/$(RTL_FAULT)
RTL_FAULT_UNIT := $(RTL_FAULT_UNIT_$(RTL_FAULT))
RTL_FAULT_FILES := $(foreach file,$(RTL_CHECK_FILES),$(if $(filter %/$(RTL_FAULT_UNIT).v,$(file)),$(RTL_FAULT_DIR)/$(file),$(file)))

ifneq ($(RTL_FAULT_UNIT),)
$(RTL_FAULT_DIR)/%.v: %.v tests/cases/$(RTL_FAULT).py
	mkdir -p $(@D)
	python3 tests/cases/$(RTL_FAULT).py $< $@
endif

.PHONY: rtl-check-fault
rtl-check-fault: $(RTL_CHECK_DESIGN) $(if $(RTL_FAULT_UNIT),$(RTL_FAULT_FILES))
	@test -n "$(RTL_FAULT_UNIT)" || { echo "RTL CHECK FAIL: RTL_FAULT must be one of $(RTL_FAULTS)"; exit 1; }
	@test -n "$(filter $(RTL_FAULT_DIR)/%,$(RTL_FAULT_FILES))" || { echo "RTL CHECK FAIL: $(RTL_FAULT_UNIT) is not in $(RTL_CHECK_DESIGN)"; exit 1; }
	$(SIM_CMD) $(SIM_TOP_FLAG) $(RTL_CHECK_TOP) $(addprefix $(SIM_DEFINE_FLAG),$(RTL_CHECK_DEFINES)) tests/gate_models.v tests/rtl_cells.v \
	  $(MACRO_MODELS) $(RTL_FAULT_FILES) $(RTL_CHECK_BENCH) $(RTL_CHECK_TEST) +period_ns=$(RTL_CHECK_PERIOD)

# the same run on the RTL as it stands, which a planted fault must turn into a failure
.PHONY: rtl-checks
rtl-checks: $(RTL_CHECK_DESIGN) $(RTL_CHECK_FILES)
	$(SIM_CMD) $(SIM_TOP_FLAG) $(RTL_CHECK_TOP) $(addprefix $(SIM_DEFINE_FLAG),$(RTL_CHECK_DEFINES)) tests/gate_models.v tests/rtl_cells.v \
	  $(MACRO_MODELS) $(RTL_CHECK_FILES) $(RTL_CHECK_BENCH) $(RTL_CHECK_TEST) +period_ns=$(RTL_CHECK_PERIOD)
