PNR_DIR ?= build/pnr
SCAN_NETLIST ?= $(PNR_DIR)/3_1_global.v
SCAN_CHAINS ?= $(PNR_DIR)/reports/scan_chains.tsv
MACRO_MODELS ?= tb/models/fakeram_256x64.v tb/models/fakeram7_64x28.v

# SCAN_PARITY names a traced chain table whose inverted column states each chain's parity; without
# it a chain is taken to invert when its length is odd
SCAN_PARITY ?=

# SCAN_CUT=1 runs the test on a copy with one chain cut, which must fail
ifdef SCAN_CUT
SCAN_SIM_NETLIST := build/tests/cut_chain.v
else
SCAN_SIM_NETLIST := $(SCAN_NETLIST)
endif

build/tests/cut_chain.v: $(SCAN_NETLIST)
	mkdir -p $(@D)
	python3 tests/cases/cut_chain.py $< $@

.PHONY: scan-shift
scan-shift: $(SIM_CELL_MODELS) $(SCAN_SIM_NETLIST) $(SCAN_CHAINS)
	$(SIM_CMD) $(SIM_NETLIST_FLAGS) $(SIM_TOP_FLAG) scan_shift tests/scan_shift.sv tests/gate_models.v \
	  $(SIM_CELL_MODELS) $(MACRO_MODELS) $(SCAN_SIM_NETLIST) \
	  $$(awk -F'\t' 'NR > 1 {printf " +length%d=%d", $$1, $$3}' $(SCAN_CHAINS)) \
	  $(if $(SCAN_PARITY),$$(awk -F'\t' 'NR > 1 {printf " +inverted%d=%d", $$1, $$7 == "yes"}' $(SCAN_PARITY)))
