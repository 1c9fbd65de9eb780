rtl/ppe_pkg.sv
rtl/ppe_sync.sv
rtl/ppe_reset_sync.sv
rtl/ppe_clock_gate.sv
rtl/ppe_sram_64x256.sv
rtl/ppe_sram_256x32.sv
models/fakeram7_64x256.sv
models/fakeram7_256x32.sv
rtl/ppe_tracker_ingest.sv
rtl/ppe_tracker_lookup.sv
rtl/ppe_tracker_status.sv
rtl/ppe_tracker_pool.sv
rtl/ppe_tracker_stage.sv
rtl/ppe_tracker_pass.sv
rtl/ppe_tracker_control.sv
rtl/ppe_tracker_regport.sv
rtl/ppe_tracker.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/tracker/rtl_hierarchy.sv
tests/tracker/tracker_tb_pkg.sv
tests/tracker/tracker_slice_stub.sv
tests/tracker/tracker_back_end.sv
tests/tracker/tb_tracker.sv
