set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# port drive and load
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# ingest and survivor requests
set ingest_inputs [get_ports -filter "direction == input" ingest_*]
set_input_delay {*}$core -max 450 $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max 500 [get_ports ingest_ready]
set_output_delay {*}$core -min 0 [get_ports ingest_ready]
set_input_delay {*}$core -max 450 [get_ports survivor_ready]
set_input_delay {*}$core -min 0 [get_ports survivor_ready]
set_output_delay {*}$core -max 500 [get_ports {survivor_valid survivor_req*}]
set_output_delay {*}$core -min 0 [get_ports {survivor_valid survivor_req*}]

# result stream
set result_outputs [get_ports -filter "direction == output" result_*]
set_input_delay {*}$core -max 450 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set_output_delay {*}$core -max 400 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 2500 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 2500 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# scan, chain 4 on reg_clk
set register_chain_in [get_ports {scan_in[4]}]
set register_chain_out [get_ports {scan_out[4]}]
set core_chains_in [delete_from_list [get_ports scan_in*] $register_chain_in]
set core_chains_out [delete_from_list [get_ports scan_out*] $register_chain_out]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $scan_budget $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max $scan_budget $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out
set_input_delay {*}$register_port -max $scan_budget $register_chain_in
set_input_delay {*}$register_port -min 0 $register_chain_in
set_output_delay {*}$register_port -max $scan_budget $register_chain_out
set_output_delay {*}$register_port -min 0 $register_chain_out

# resets
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# rst_n is asynchronous and enters ppe_reset_sync near the clock entry. Bound it to one core cycle
# instead of a timed setup, and drop hold, which the synchronizer makes meaningless.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n runs straight to the tracker, which synchronizes it on reg_clk. Bound it to one reg_clk
# cycle at the tracker pin and drop hold for the same reason.
set_max_delay -ignore_clock_latency 5000 -to [get_pins u_tracker/reg_rst_n]
set_false_path -hold -to [get_pins u_tracker/reg_rst_n]
