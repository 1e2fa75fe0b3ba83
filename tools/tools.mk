# tools
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: the script takes DESIGN_JSON, SDC_FILE, LIBERTY_TABLE, DONT_USE_FILE, SYNTH_DIR,
# SYNTH_STAGES, SYNTH_FLAVOURS, SYNTH_RESETS, SYNTH_THREADS, SYNTH_EFFORT, SYNTH_PARAMETERS and
# SYNTH_SDC_DIR from the environment, with defaults for this project
SYNTH_CMD = $(SYNTH) tools/synth.tcl

# layout: $(PNR_CMD) SCRIPT runs an OpenROAD Tcl script and exits
PNR_CMD = $(PNR) -exit

# simulation: compile and run at once, in four states
SIM_CMD = $(SIM) sim
SIM_NETLIST_FLAGS = -nospecify
SIM_TOP_FLAG = --top
SIM_DEFINE_FLAG = -D

# cell models from the Liberty of one corner: $(call cell_models,LIBERTY_TABLE,CORNER,OUTPUT)
cell_models = $(SYNTH) models $$(awk -F'\t' '$$1 == "$(2)" {printf " --lib %s", $$4}' $(1)) -o $(3)

# equivalence of a netlist with stitched scan chains and the RTL: $(EQUIV_CMD) NETLIST FOLDER
EQUIV_CMD = python3 tools/equiv.py

# models of every cell of the slow corner, for netlist simulation
SIM_CELL_MODELS := build/sim/cells_ss.v

$(SIM_CELL_MODELS): build/lib/liberty.tsv
	mkdir -p $(@D)
	$(call cell_models,$<,SS,$@)
