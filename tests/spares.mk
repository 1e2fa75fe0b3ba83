SPARE_DEF ?= $(PNR_DIR)/6_final.def
SPARE_NETLIST ?= $(PNR_DIR)/6_final.v
SPARE_PLACED ?= $(PNR_DIR)/reports/spares_placed.tsv
SPARE_LEFS = $(foreach flavor,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_64x28.lef
SPARE_FAULT_DIR = build/tests/spares/$(notdir $(PNR_DIR))

# $(call check_spares,DEF,NETLIST,TABLE,REPORT)
check_spares = $(PYTHON) scripts/check_spares.py --settings flow/spares.tsv --placed $(SPARE_PLACED) \
	--def $(1) --netlist $(2) --lef $(SPARE_LEFS) --table $(3) --report $(4)

# these rules name no layout file as a prerequisite, so that judging a copy never rebuilds the layout
.PHONY: check-spares check-spares-fault
check-spares:
	mkdir -p $(PNR_DIR)/reports
	$(call check_spares,$(SPARE_DEF),$(SPARE_NETLIST),$(PNR_DIR)/reports/spare_cells.tsv,$(PNR_DIR)/reports/check_spares.txt)

# the fault passes only when the check refuses the copy and names the resized cell
check-spares-fault:
	mkdir -p $(SPARE_FAULT_DIR)
	$(PYTHON) tests/cases/resize_spare.py $(SPARE_DEF) $(SPARE_FAULT_DIR)/resized.def > $(SPARE_FAULT_DIR)/resized.txt
	cat $(SPARE_FAULT_DIR)/resized.txt
	if $(call check_spares,$(SPARE_FAULT_DIR)/resized.def,$(SPARE_NETLIST),$(SPARE_FAULT_DIR)/spare_cells.tsv,$(SPARE_FAULT_DIR)/check_spares.txt) \
		> /dev/null; then echo "the check passed a resized spare cell"; exit 1; fi
	tail -1 $(SPARE_FAULT_DIR)/check_spares.txt | grep -qx "SPARE CHECK FAIL"
	grep "^$$(cut -d' ' -f1 $(SPARE_FAULT_DIR)/resized.txt):" $(SPARE_FAULT_DIR)/check_spares.txt
	rm $(SPARE_FAULT_DIR)/resized.def
