# bounded proof on the patched RTL that TX_COUNT counts modulo 2^16 and wraps from 0xFFFF to 0
ECO_PROOF_DIR = $(ECO_DIR)/proof

.PHONY: eco-proof
eco-proof: $(ECO_SRC)/design.json
	rm -rf $(ECO_PROOF_DIR)
	mkdir -p $(ECO_PROOF_DIR)
	cp $(ECO_SRC)/tb/tx_count_wrap.sv $(ECO_SRC)/tb/tx_count_wrap.sby tests/gate_models.v \
		tb/models/fakeram_256x64.v tb/models/fakeram7_64x28.v $(ECO_RTL) $(ECO_PROOF_DIR)/
	cd $(ECO_PROOF_DIR) && sby -f tx_count_wrap.sby prove cover
