# release 1.1: transmit count and revision, as an ECO on release 1.0's routed database
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/yucca_bf.v
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_PATCHES := eco/rtl.patch eco/design.patch $(wildcard eco/bench.patch)
ECO_BASE_FILES := $(RTL) design.json $(wildcard tb/*.sv tb/models/*.v model/*.sv)

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH_NETLIST)

# patched copy of the release 1.0 sources
$(ECO_DIR)/stamps/src.md5: $(ECO_PATCHES) $(ECO_BASE_FILES) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done

# the patched RTL with the release's synthesis script, as the reference for equivalence
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

$(ECO_DIR)/stamps/synth.md5: $(ECO_SRC)/design.json tools/synth.tcl $(FUNC_SDC) $(LIB_DIR)/dont_use.txt FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) $(ECO_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/stamps/synth.md5
	mkdir -p $(ECO_SYNTH_DIR)
	DESIGN_JSON=$(ECO_SRC)/design.json SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(THREADS) $(SYNTH_CMD) \
		> $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	$(CHECK_CELLS) $@ | tee $(ECO_SYNTH_DIR)/check_cells.txt

# points whose next state differs between release 1.0's layout and the patched synthesis
MACRO_LIBERTY_FILES = $(foreach macro,fakeram_256x64 fakeram7_64x28,$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
ECO_POINTS = $(PYTHON) scripts/eco_points.py $(ECO_SYNTH_NETLIST) --liberty $(LIB_DIR)/liberty.tsv \
	$(addprefix --macro-liberty ,$(MACRO_LIBERTY_FILES))

# layout stages of the ECO, each from the database of the one before; the stamps' recipe, the GDS and
# the views of the final layout are with the hand-off rules
ECO_RUN = PNR_DIR=$(ECO_PNR_DIR) REPORTS_DIR=$(ECO_PNR_DIR)/reports ECO_BASE=$(PNR_DIR)/6_final.odb \
	ECO_BASE_CHAINS=$(PNR_DIR)/reports/scan_chains.tsv $(PNR_RUN)

.PHONY: eco-points eco-edit eco-route eco-repair eco-final
eco-points: $(ECO_PNR_DIR)/reports/eco_points_base.txt
eco-edit: $(ECO_PNR_DIR)/7_1_edit.odb
eco-route: $(ECO_PNR_DIR)/7_2_route.odb
eco-repair: $(ECO_PNR_DIR)/7_3_repair.odb
eco-final: $(ECO_PNR_DIR)/6_final.gds

$(ECO_PNR_DIR)/points.md5: scripts/eco_points.py $(ECO_SYNTH_NETLIST) $(PNR_DIR)/6_final.v
$(ECO_PNR_DIR)/edit.md5: eco/eco1_edit.tcl scripts/eco_points.py $(FLOW_COMMON) $(ECO_SYNTH_NETLIST) \
	$(PNR_DIR)/6_final.odb $(PNR_DIR)/reports/scan_chains.tsv
$(ECO_PNR_DIR)/route.md5: eco/eco1_route.tcl $(FLOW_COMMON) $(ECO_PNR_DIR)/7_1_edit.odb
$(ECO_PNR_DIR)/repair.md5: eco/eco1_repair.tcl $(FLOW_COMMON) $(ECO_PNR_DIR)/7_2_route.odb
$(ECO_PNR_DIR)/finish.md5: eco/eco1_finish.tcl $(FLOW_COMMON) $(ECO_PNR_DIR)/7_3_repair.odb

$(ECO_PNR_DIR)/reports/eco_points_base.txt: $(ECO_PNR_DIR)/points.md5
	$(ECO_POINTS) $(PNR_DIR)/6_final.v --rounds 32 --report $@

# the edits must give the patched synthesis's next states at every point before the layout goes on
$(ECO_PNR_DIR)/7_1_edit.odb: $(ECO_PNR_DIR)/edit.md5
	$(ECO_RUN) -log $(ECO_PNR_DIR)/logs/edit.log eco/eco1_edit.tcl
	$(ECO_POINTS) $(ECO_PNR_DIR)/7_1_edit.v --report $(ECO_PNR_DIR)/reports/eco_points_edit.txt --expect-none \
		|| { rm -f $@; exit 1; }

$(ECO_PNR_DIR)/7_2_route.odb: $(ECO_PNR_DIR)/route.md5
	$(ECO_RUN) -log $(ECO_PNR_DIR)/logs/route.log eco/eco1_route.tcl

$(ECO_PNR_DIR)/7_3_repair.odb: $(ECO_PNR_DIR)/repair.md5
	$(ECO_RUN) -log $(ECO_PNR_DIR)/logs/repair.log eco/eco1_repair.tcl

ECO_FINAL_FILES = 6_final.def 6_final.odb 6_final.v 6_final.lef 6_final.spef 6_final_ss.spef 6_final_ff.spef
$(addprefix $(ECO_PNR_DIR)/,$(ECO_FINAL_FILES)) &: $(ECO_PNR_DIR)/finish.md5
	$(ECO_RUN) -log $(ECO_PNR_DIR)/logs/finish.log eco/eco1_finish.tcl

# files that the stages write beside their databases
$(ECO_PNR_DIR)/7_1_edit.def $(ECO_PNR_DIR)/7_1_edit.v $(ECO_PNR_DIR)/reports/scan_chains.tsv: $(ECO_PNR_DIR)/7_1_edit.odb ;
$(ECO_PNR_DIR)/7_2_route.def: $(ECO_PNR_DIR)/7_2_route.odb ;
$(ECO_PNR_DIR)/7_3_repair.def: $(ECO_PNR_DIR)/7_3_repair.odb ;

# the wrap proof of TX_COUNT, which needs the names above
include eco/bench.mk
