# The locked limits give the functional ports budgets in the func mode only, the scan
# port in the shift mode only, and the resets none, while the constraints drive, load
# and time every port in both modes. These entries repeat the locked figures for the
# other mode and give the resets the data ports' driver and load; none is looser.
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

# Spare cells (spare_*) and the revision ties: equiv and rtl compare the functional mode, in which the
# spare flip-flops (D tied low, stitched into the chains after global placement) reach no output, and the
# unloaded spare gates and unused ties drive nothing. structure finds no constant output, unread input or
# undriven net among them, and an [[allow]] entry that matches no finding fails, so none is listed.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan, and the spare flip-flops join the chains after global placement, seen only by scan"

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
reason = "request data held from before the request level rises until the acknowledge is seen, and read by the core (request copy and steering hold-off) only on the edge that takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_core.rdata_reg", "u_ctrl_core.err_reg"]
reason = "answer data held from before the acknowledge level rises until the request falls, through a core reset too, and taken by the control side only after the synchronized acknowledge"

# set-up after a core reset alone, with no steering or table write since
[[extra_bench]]
top = "reset_setup_tb"
files = ["model/bf_model.sv", "tests/reset_setup_tb.sv"]
plusargs = ["+seed=1"]
