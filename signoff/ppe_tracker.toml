include = "signoff/ppe_tracker.limits.toml"
design = "designs/ppe_tracker.json"

[files]
synth = "build/tracker/synth.v"
def = "build/tracker/final.def"
gds = "build/tracker/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ppe_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_tracker_shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.creq", "u_regs.cack"]
reason = "the request and acknowledge levels of the four-phase register handshake each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_we", "u_regs.req_addr", "u_regs.req_wdata", "u_regs.ack_rdata"]
reason = "request fields and read data are held stable while the synchronized request or acknowledge that selects them is high"

# resets
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register port reset arrives asynchronously and is synchronized in the reg_clk domain"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
modes = ["shift"]
reason = "during scan shift the reset synchronizer flops are chain members, so the reset is not a reset path"
