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
