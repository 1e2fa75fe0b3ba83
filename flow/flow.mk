# PNR_CMD comes from tools/tools.mk
PNR_THREADS ?= 8
PNR_RUN = $(PNR_CMD) -no_init -threads $(PNR_THREADS)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PNR_DIR ?= $(BUILD)/pnr
SYNTH_NETLIST ?= $(BUILD)/synth/yucca_bf.v
export CORE_WIDTH CORE_HEIGHT
DONT_USE_FILE ?= $(BUILD)/lib/dont_use.txt
FUNC_SDC ?= constraints/yucca_bf.func.sdc
SHIFT_SDC ?= constraints/yucca_bf.shift.sdc
SHIFT_VIEW_SDC ?= constraints/yucca_bf.shift_view.sdc
export PNR_DIR SYNTH_NETLIST DONT_USE_FILE FUNC_SDC SHIFT_SDC
export REPORTS_DIR = $(PNR_DIR)/reports

FLOW_COMMON = flow/setup.tcl $(FUNC_SDC) $(SHIFT_SDC) $(DONT_USE_FILE)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
VIEWS = $(foreach mode,func shift,$(foreach corner,ss ff,$(PNR_DIR)/6_final_$(mode)_$(corner).lib))

.PHONY: floorplan place cts route eco finish views place-ci picture
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/3_3_place.odb $(PNR_DIR)/place_check.ok
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
finish: $(PNR_DIR)/6_final.gds views
views: $(VIEWS) $(PNR_DIR)/6_final.func.sdc $(PNR_DIR)/6_final.shift.sdc
place-ci: $(PNR_DIR)/place_ci.ok
picture: $(LAYOUT_PICTURE)

# content stamps
# a stamp is rewritten only when the md5 of one of its inputs changes, so that a stage is redone
# for a change of content and not for a newer date
$(PNR_DIR)/%.md5: FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:
.PRECIOUS: $(PNR_DIR)/%.md5

$(PNR_DIR)/floorplan.md5: flow/floorplan.tcl flow/parts/$(PART).mk constraints/pin_order.txt $(FLOW_COMMON) $(SYNTH_NETLIST) \
	$(wildcard flow/scan_insert.tcl)
$(PNR_DIR)/pdn.md5: flow/pdn.tcl $(FLOW_COMMON) $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/place.md5: flow/place.tcl flow/spares.tcl flow/spares.tsv $(FLOW_COMMON) $(PNR_DIR)/2_pdn.odb $(wildcard flow/scan_stitch.tcl)
$(PNR_DIR)/cts.md5: flow/cts.tcl flow/scan_order.tcl scripts/check_sram_clocks.py $(FLOW_COMMON) $(PNR_DIR)/3_3_place.odb
$(PNR_DIR)/route.md5: flow/route.tcl $(FLOW_COMMON) $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/eco.md5: flow/eco.tcl $(FLOW_COMMON) $(PNR_DIR)/5_2_route.odb
$(PNR_DIR)/finish.md5: flow/finish.tcl $(FLOW_COMMON) $(PNR_DIR)/5_3_eco.odb
$(PNR_DIR)/gds.md5: flow/gds_merge.py $(PNR_DIR)/6_final.def
$(PNR_DIR)/views.md5: flow/views.tcl $(FLOW_COMMON) $(SHIFT_VIEW_SDC) $(PNR_DIR)/6_final.odb
$(PNR_DIR)/handoff_sdc.md5: flow/handoff_sdc.tcl $(FLOW_COMMON) $(PNR_DIR)/6_final.odb
$(PNR_DIR)/place_ci.md5: flow/place.tcl flow/spares.tcl flow/spares.tsv scripts/check_floorplan.py scripts/check_sram_clocks.py $(FLOW_COMMON) \
	$(PNR_DIR)/2_pdn.odb \
	$(wildcard flow/scan_stitch.tcl)

# stages
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.md5
	$(PNR_RUN) -log $(PNR_DIR)/logs/floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/pdn.md5
	$(PNR_RUN) -log $(PNR_DIR)/logs/pdn.log flow/pdn.tcl

$(PNR_DIR)/3_3_place.odb: $(PNR_DIR)/place.md5
	$(PNR_RUN) -log $(PNR_DIR)/logs/place.log flow/place.tcl

# the stage fails unless every SRAM clock pin is driven through a clock gate and a buffer of its own
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/cts.md5
	$(PNR_RUN) -log $(PNR_DIR)/logs/cts.log flow/cts.tcl
	python3 scripts/check_sram_clocks.py --netlist $(PNR_DIR)/4_cts.v --stage tree \
		--report $(PNR_DIR)/reports/check_sram_clocks_cts.txt || { rm -f $@; exit 1; }

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/route.md5
	$(PNR_RUN) -log $(PNR_DIR)/logs/route.log flow/route.tcl

$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/eco.md5
	$(PNR_RUN) -log $(PNR_DIR)/logs/eco.log flow/eco.tcl

FINAL_FILES = 6_final.def 6_final.odb 6_final.v 6_final.lef 6_final.spef 6_final_ss.spef 6_final_ff.spef
$(addprefix $(PNR_DIR)/,$(FINAL_FILES)) &: $(PNR_DIR)/finish.md5
	$(PNR_RUN) -log $(PNR_DIR)/logs/finish.log flow/finish.tcl

# the stitching's chain table, which the tree stage writes again
$(PNR_DIR)/reports/scan_chains.tsv: $(PNR_DIR)/4_cts.odb ;

# the spare cells as the placement step inserted them
$(PNR_DIR)/reports/spares_placed.tsv: $(PNR_DIR)/3_3_place.odb ;

# timing views, one mode and corner a session
$(PNR_DIR)/6_final_func_%.lib: $(PNR_DIR)/views.md5
	VIEW_MODE=func VIEW_CORNER=$* $(PNR_RUN) -log $(PNR_DIR)/logs/view_func_$*.log flow/views.tcl

$(PNR_DIR)/6_final_shift_%.lib: $(PNR_DIR)/views.md5
	VIEW_MODE=shift VIEW_CORNER=$* VIEW_SDC=$(SHIFT_VIEW_SDC) $(PNR_RUN) -log $(PNR_DIR)/logs/view_shift_$*.log \
		flow/views.tcl

# standalone constraints of each mode, resolved against the routed block
$(PNR_DIR)/6_final.%.sdc: $(PNR_DIR)/handoff_sdc.md5
	SDC_MODE=$* $(PNR_RUN) -log $(PNR_DIR)/logs/handoff_sdc_$*.log flow/handoff_sdc.tcl

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/gds.md5
	klayout -zz -r flow/gds_merge.py -rd layout_def=$(PNR_DIR)/6_final.def -rd stream=$@ -rd platform=$(ASAP7_DIR) \
		> $(PNR_DIR)/logs/gds.log 2>&1 || { tail -5 $(PNR_DIR)/logs/gds.log; false; }

# floorplan and scan targets on the legal placement
$(PNR_DIR)/place_check.ok: $(PNR_DIR)/3_3_place.odb scripts/check_floorplan.py constraints/pin_order.txt
	rm -f $@
	python3 scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/3_3_place.def \
		--legalized --chains $(PNR_DIR)/reports/scan_chains.tsv --report $(PNR_DIR)/reports/check_placement.txt
	touch $@

# the flow through global placement, for CI
$(PNR_DIR)/place_ci.ok: $(PNR_DIR)/place_ci.md5
	rm -f $@
	PLACE_GLOBAL_ONLY=1 $(PNR_RUN) -log $(PNR_DIR)/logs/place_ci.log flow/place.tcl
	python3 scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/3_1_global.def \
		--chains $(PNR_DIR)/reports/scan_chains.tsv --report $(PNR_DIR)/reports/check_floorplan.txt
	python3 scripts/check_sram_clocks.py --netlist $(PNR_DIR)/3_1_global.v --stage placed \
		--report $(PNR_DIR)/reports/check_sram_clocks_global.txt
	touch $@

# layout picture of the routed block
$(LAYOUT_PICTURE): scripts/picture.py scripts/check_floorplan.py $(PNR_DIR)/6_final.def
	klayout -zz -r scripts/picture.py -rd layout_def=$(PNR_DIR)/6_final.def -rd picture=$@
