include = "signoff/ppe_slice.limits.toml"
design = "designs/ppe_slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# the tracker holds the only 256x32, but the top's bench simulates it around this level
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ppe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_slice_shift.sdc"]

# port budgets, derived from the top's pipeline in the constraints
[[timing.port]]
name = ["upd_row_ready", "upd_col_ready", "res_valid"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["res_data*", "res_tag*", "rel_pulse*"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["upd_data*", "upd_beat*", "upd_row_valid", "upd_row_op*", "upd_row_acc*", "upd_row_tag*",
        "upd_col_valid", "upd_col_op*", "upd_col_acc*", "upd_col_tag*", "res_ready", "rst_n"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[extra_bench]]
top = "ppe_slice_tb"
files = ["tests/slice/ppe_slice_tb.sv"]
plusargs = ["+test=random", "+test=distance", "+test=interleave", "+test=conflict", "+test=backpressure",
            "+test=starve", "+test=starve_row", "+test=rewrite", "+test=clear", "+test=reset"]
