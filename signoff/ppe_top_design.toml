design = "designs/ppe_top.json"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "ppe_tracker"
lef = "build/tracker/ppe_tracker.lef"
gds = "build/tracker/final.gds"
lib = { slow = "build/tracker/ppe_tracker_slow.lib", typical = "build/tracker/ppe_tracker_typical.lib", fast = "build/tracker/ppe_tracker_fast.lib" }

[[macro]]
name = "ppe_slice"
lef = "build/slice/ppe_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/ppe_slice_slow.lib", typical = "build/slice/ppe_slice_typical.lib", fast = "build/slice/ppe_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ppe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_top_shift.sdc"]

# The specification's port budgets bind the functional mode. The same budgets, and the
# result_ready input that they leave open, are held in every mode here.
[[timing.port]]
name = ["ingest_valid", "ingest_data", "ingest_row", "ingest_col", "ingest_beat", "ingest_kind", "ingest_error",
        "survivor_ready", "result_ready"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["ingest_ready", "survivor_valid", "survivor_req"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["result_valid", "result_data", "result_kind", "result_row", "result_col", "result_beat"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_rst_n"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
output_ns = [0.0, 2.5]

# scan ports take 30% of the period outside the engine
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset arrives asynchronously and is synchronized once near the clock entry"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
reason = "the register port reset passes straight to the tracker, which synchronizes it in the reg_clk domain"
