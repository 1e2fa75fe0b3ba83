HANDOFF ?= build/handoff

# the functional hand-off constraints, broken on purpose, which the read-back check must refuse
build/tests/broken.func.sdc: $(HANDOFF)/yucca_bf.func.sdc tests/cases/break_sdc.py
	mkdir -p $(@D)
	python3 tests/cases/break_sdc.py $< $@

.PHONY: handoff-sdc-broken
handoff-sdc-broken: build/tests/broken.func.sdc $(HANDOFF)/yucca_bf.v $(HANDOFF)/yucca_bf_ss.spef
	$(call check_sdc,build/tests/broken.func.sdc,ss,build/tests/broken_func_ss.txt)
