include = "signoff/yucca_bf.limits.toml"
name = "yucca_bf-eco1"
design = "build/eco1/src/design.json"
patience = 3

[files]
synth = "build/eco1/synth/yucca_bf.v"
def = "build/eco1/pnr/6_final.def"
gds = "build/eco1/pnr/6_final.gds"

[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.1 is an ECO on release 1.0's routed layout, which adds cells in free sites and moves none"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 250

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctrl_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/yucca_bf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yucca_bf.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core_sync.stage1"]
modes = ["func"]
reason = "the core reset is an asynchronous pin into a two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ctrl_n"]
to = ["u_rst_ctrl_sync.stage1"]
modes = ["func"]
reason = "the control reset is an asynchronous pin into a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_regs.cross_req_reg", "u_ctrl_core.ack_reg", "u_ctrl_core.busy", "u_ctrl_core.run", "rst_gen"]
reason = "request and acknowledge levels of the register crossing, and the core's reset, busy and run status, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_regs.cross_we_reg", "u_ctrl_regs.cross_addr_reg", "u_ctrl_regs.cross_wdata_reg"]
reason = "request data held from before the request level rises until the acknowledge is seen, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_core.rdata_reg", "u_ctrl_core.err_reg"]
reason = "answer data held from before the acknowledge level rises until the request falls, and taken by the control side only after the synchronized acknowledge"


# the project's own checks on release 1.1, each shown failing on a bad input planted in the ECO's outputs;
# the scan shift reads copies of the netlist and chain table that no build rule makes, because signoff's
# copy of the project lacks the large layout files and make would otherwise rebuild the ECO over the cut
[[fault]]
name = "eco_banned_cell"
build = "cp tests/cases/banned_cells.v build/eco1/synth/yucca_bf.v"
command = "python3 scripts/check_cells.py --approved build/lib/approved.txt --design build/eco1/src/design.json build/eco1/synth/yucca_bf.v"
needs = ["build/eco1/synth/yucca_bf.v", "build/lib/approved.txt", "build/eco1/src/design.json"]
says = "CELL CHECK FAIL"

[[fault]]
name = "eco_dropped_reset"
build = "make eco-src && python3 tests/cases/drop_reset.py build/eco1/src/rtl/bf_ctrl_core.v build/tests_ctrl_core.v && mv build/tests_ctrl_core.v build/eco1/src/rtl/bf_ctrl_core.v"
command = "make reset-xcheck-rtl RESET_DESIGN=build/eco1/src/design.json"
says = "RESET XCHECK FAIL"

[[fault]]
name = "eco_banned_cell_placed"
build = "sed -i '0,/ INVx1_ASAP7_75t_R + /s// INVxp33_ASAP7_75t_R + /' build/eco1/pnr/7_1_edit.def"
command = "make eco-check-cells"
needs = ["build/eco1/synth/yucca_bf.v", "build/lib/approved.txt", "build/eco1/src/design.json", "build/eco1/pnr/7_1_edit.def", "build/eco1/pnr/7_2_route.def", "build/eco1/pnr/7_3_repair.def", "build/eco1/pnr/6_final.def"]
says = "CELL CHECK FAIL: banned instances"
release = true

[[fault]]
name = "eco_long_scan_chain"
build = "python3 tests/cases/long_chain.py build/eco1/pnr/6_final.def build/tests_long_chain.def && mv build/tests_long_chain.def build/eco1/pnr/6_final.def"
command = "make eco-check-floorplan"
needs = ["build/pnr/1_floorplan.def", "build/eco1/pnr/6_final.def", "build/eco1/pnr/reports/scan_chains.tsv", "build/handoff_1_0/scan_chains.tsv"]
says = "FAIL scan bound"
release = true

[[fault]]
name = "eco_cut_scan_chain"
build = "python3 tests/cases/cut_chain.py build/eco1/pnr/6_final.v build/tests_cut_chain.v && mv build/tests_cut_chain.v build/eco1/pnr/6_final.v"
command = "mkdir -p build/tests && cp build/eco1/pnr/6_final.v build/tests/eco_shift.v && cp build/eco1/pnr/reports/scan_chains.tsv build/tests/eco_chains.tsv && make scan-shift SCAN_NETLIST=build/tests/eco_shift.v SCAN_CHAINS=build/tests/eco_chains.tsv SCAN_PARITY=build/handoff_1_0/scan_chains.tsv"
needs = ["build/eco1/pnr/6_final.v", "build/eco1/pnr/reports/scan_chains.tsv", "build/sim/cells_ss.v", "build/handoff_1_0/scan_chains.tsv"]
says = "SCAN SHIFT FAIL"
release = true

[[fault]]
name = "eco_unmatched_constraint_name"
build = "cp constraints/yucca_bf.func.sdc build/func_base.sdc && sed 's|constraints/yucca_bf.func.sdc|build/func_base.sdc|' tests/cases/unmatched_name.sdc > constraints/yucca_bf.func.sdc"
command = "make eco-check-constraints"
needs = ["build/eco1/pnr/6_final.odb"]
says = "in_vaild matches nothing"
release = true
