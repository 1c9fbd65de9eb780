design = "designs/ppe_tracker.json"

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

# port budgets, the top's own plus its port buffer and channel route, or derived from the
# top's pipeline in the constraints
[[timing.port]]
name = ["ingest_ready", "survivor_valid", "survivor_req*"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["ingest_valid", "ingest_data*", "ingest_row*", "ingest_col*", "ingest_beat*", "ingest_kind*", "ingest_error",
        "survivor_ready"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
output_ns = [0.0, 2.55]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
input_ns = [0.0, 2.55]

[[timing.port]]
name = ["upd_valid", "upd_data*", "upd_beat*", "upd_row_*", "upd_col_*"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["upd_ready", "rel_pulse*", "rebuilt_left", "row_left*", "rst_n"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.2]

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
from = ["u_regport.creq", "u_control.cack"]
reason = "the request and acknowledge levels of the four-phase register handshake each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_address", "u_regport.request_data", "u_control.read_data"]
reason = "request fields and read data are held stable while the synchronized request or acknowledge that selects them is high"

# resets
[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_regport.creq", "u_regport.ack_held"]
reason = "the raw register port reset also clears the handshake flops at the next reg_clk edge, so reg_ack falls at once; their release waits two more edges for the synchronized reset, and a capture that goes metastable at assertion is cleared at the following edge while the reset is still low"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "the register port reset arrives asynchronously and is synchronized in the reg_clk domain"

[[extra_bench]]
top = "tb_tracker"
files = ["tests/tracker/tracker_tb_pkg.sv", "tests/tracker/tracker_slice_stub.sv", "tests/tracker/tracker_back_end.sv",
         "tests/tracker/tb_tracker.sv"]
plusargs = ["+test=error_change"]
