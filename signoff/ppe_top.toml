include = "signoff/ppe_top.limits.toml"
design = "designs/ppe_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
modes = ["func"]
reason = "the core reset arrives asynchronously and is synchronized once near the clock entry"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "during scan shift the reset synchronizer flops are chain members, so the reset is not a reset path"
