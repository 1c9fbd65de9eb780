# patch port                  kind    base design
# pin: the net on INSTANCE/PIN; port: the net behind the port's buffer;
# drives: the patch output replaces the net on INSTANCE/PIN, whose old net
# the patch may read; loads: the patch output takes every load of the net on
# INSTANCE/PIN but scan inputs; clock: the spare flops keep their own clock.
clk                           clock   clk
core_rst_n_n                  pin     core_rst_n$_DFF_P_ QN
creq_sync_n                   pin     u_control.u_creq_sync.q$_DFF_P_ QN
cack_n                        pin     u_control.cack$_SDFFE_PP0P_ QN
busy_n                        pin     u_control.busy$_SDFFE_PP0P_ QN
request_write_n               pin     u_regport.request_write$_DFF_P_ QN
mode_n[0]                     pin     u_control.mode[0]$_SDFFE_PP1P_ QN
mode_n[1]                     pin     u_control.mode[1]$_SDFFE_PP0P_ QN
mode_n[2]                     pin     u_control.mode[2]$_SDFFE_PP1P_ QN
request_address_n             pin     u_regport.request_address[{bit}]$_DFF_P_ QN
request_data_n                pin     u_regport.request_data[{bit}]$_DFF_P_ QN
ingest_valid                  port    ingest_valid
ingest_ready                  port    ingest_ready
read_data_next_base           pin     u_control.read_data[{bit}]$_DFF_P_ D
read_data_next                drives  u_control.read_data[{bit}]$_DFF_P_ D
request_write_n_decoded       loads   u_regport.request_write$_DFF_P_ QN
