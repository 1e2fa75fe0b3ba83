include = ["signoff/yucca_bf.limits.toml", "signoff/block.toml"]
design = "design.json"
patience = 3

[vars]
layout = "pnr"

[files]
synth = "build/synth/yucca_bf.v"
def = "build/$layout/6_final.def"
gds = "build/$layout/6_final.gds"

# the project's own checks, each shown failing on its bad input from tests/cases
[[fault]]
name = "banned_cell"
build = "cp tests/cases/banned_cells.v build/synth/yucca_bf.v"
command = "python3 scripts/check_cells.py --approved build/lib/approved.txt --design design.json build/synth/yucca_bf.v"
needs = ["build/synth/yucca_bf.v", "build/lib/approved.txt"]
says = "CELL CHECK FAIL"

[[fault]]
name = "bypassed_sram_gate"
build = "python3 tests/cases/bypass_sram_gate.py build/synth/yucca_bf.v build/tests_bypass.v && mv build/tests_bypass.v build/synth/yucca_bf.v"
command = "python3 scripts/check_sram_clocks.py --netlist build/synth/yucca_bf.v --stage placed"
needs = ["build/synth/yucca_bf.v"]
says = "SRAM CLOCK CHECK FAIL"

[[fault]]
name = "dropped_reset"
build = "mkdir -p build/tests && python3 tests/cases/drop_reset.py rtl/bf_line_out.v build/tests/bf_line_out.v && cp build/tests/bf_line_out.v rtl/bf_line_out.v"
command = "make reset-xcheck-rtl"
says = "RESET XCHECK FAIL"

[[fault]]
name = "drop_pair_timeout"
build = "mkdir -p build/tests && python3 tests/cases/drop_pair_timeout.py rtl/bf_transpose.v build/tests/bf_transpose.v && cp build/tests/bf_transpose.v rtl/bf_transpose.v"
command = "make rtl-checks"
says = "transpose write later than the 16-cycle bound"

[[fault]]
name = "hold_written_word"
build = "mkdir -p build/tests && python3 tests/cases/hold_written_word.py rtl/bf_transpose.v build/tests/bf_transpose.v && cp build/tests/bf_transpose.v rtl/bf_transpose.v"
command = "make rtl-checks"
says = "transpose write register loaded while full"

[[fault]]
name = "skip_output_time"
build = "mkdir -p build/tests && python3 tests/cases/skip_output_time.py rtl/bf_col_pass.v build/tests/bf_col_pass.v && cp build/tests/bf_col_pass.v rtl/bf_col_pass.v"
command = "make rtl-checks"
says = "column output time out of order"

[[fault]]
name = "swapped_pin_order"
build = "cp tests/cases/pin_order_swapped.txt constraints/pin_order.txt"
command = "make check-floorplan"
needs = ["build/pnr/1_floorplan.def", "build/pnr/6_final.def", "build/pnr/reports/scan_chains.tsv"]
says = "FAIL pins south"
release = true

[[fault]]
name = "unmatched_constraint_name"
build = "cp constraints/yucca_bf.func.sdc build/func_base.sdc && sed 's|constraints/yucca_bf.func.sdc|build/func_base.sdc|' tests/cases/unmatched_name.sdc > constraints/yucca_bf.func.sdc"
command = "make check-constraints"
needs = ["build/pnr/6_final.odb"]
says = "in_vaild matches nothing"
release = true

[[fault]]
name = "unconstrained_output"
build = "cp constraints/yucca_bf.func.sdc build/func_base.sdc && sed 's|constraints/yucca_bf.func.sdc|build/func_base.sdc|' tests/cases/unconstrained_output.sdc > constraints/yucca_bf.func.sdc"
command = "make check-constraints"
needs = ["build/pnr/6_final.odb"]
says = "the func constraints leave gaps"
release = true

[[fault]]
name = "removed_revision_tie"
build = "python3 tests/cases/remove_tie.py build/synth/yucca_bf.v build/tests_no_tie.v && mv build/tests_no_tie.v build/synth/yucca_bf.v"
command = "python3 scripts/check_rev_ties.py build/synth/yucca_bf.v"
needs = ["build/synth/yucca_bf.v"]
says = "REVISION TIE CHECK FAIL"

[[fault]]
name = "resized_spare"
build = "python3 tests/cases/resize_spare.py build/pnr/6_final.def build/tests_resized.def && mv build/tests_resized.def build/pnr/6_final.def"
command = "make check-spares"
needs = ["build/pnr/6_final.def", "build/pnr/6_final.v", "build/pnr/reports/spares_placed.tsv"]
says = "SPARE CHECK FAIL"
release = true

# the scan shift reads copies of the netlist and chain table that no build rule makes, because signoff's
# copy of a large build lacks the layout databases, and make would rebuild the layout over the cut
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/cases/cut_chain.py build/pnr/6_final.v build/tests_cut_chain.v && mv build/tests_cut_chain.v build/pnr/6_final.v"
command = "mkdir -p build/tests && cp build/pnr/6_final.v build/tests/shift.v && cp build/pnr/reports/scan_chains.tsv build/tests/chains.tsv && make scan-shift SCAN_NETLIST=build/tests/shift.v SCAN_CHAINS=build/tests/chains.tsv"
needs = ["build/pnr/6_final.v", "build/pnr/reports/scan_chains.tsv", "build/sim/cells_ss.v"]
says = "SCAN SHIFT FAIL"
release = true
