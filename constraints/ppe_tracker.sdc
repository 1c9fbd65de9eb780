set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, macros have a typical view only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# port drive and load, a top repeater input and a short stub of wire
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# The ingest and survivor pins face the top's own pins across a 1 um stub. Inputs
# take the top's budget plus 80 ps: at the slow corner the top's reference registers
# are timed late and the tracker's early, about 50 ps apart at 520 ps of insertion,
# and the rest covers the difference between the two trees' extracted arrivals.
# Outputs take the top's budget plus 30 ps, which the top's own timing confirms.
# The register pins take the top's budget plus 50 ps for the south channel route.

# The outputs run straight to the top's ports, whose reference is the top's own
# registers. At the fast corner those are clocked up to 20 ps after the tracker's
# on average, and on-chip variation of the two trees' unshared 200 ps adds 20 ps,
# so the outputs hold 40 ps past the tracker's own edge.
set top_fast_lag -40

# The top's ports take their reference from the top's registers at each corner,
# which with on-chip variation can come up to 30 ps before the tracker's own at
# the fast corner, so the inputs hold 30 ps more than the tracker alone needs.
set top_fast_lead -30

# ingest and survivor requests
set ingest_inputs [get_ports -filter "direction == input" ingest_*]
set_input_delay {*}$core -max 530 $ingest_inputs
set_input_delay {*}$core -min $top_fast_lead $ingest_inputs
set_output_delay {*}$core -max 530 [get_ports ingest_ready]
set_output_delay {*}$core -min $top_fast_lag [get_ports ingest_ready]
set_input_delay {*}$core -max 530 [get_ports survivor_ready]
set_input_delay {*}$core -min $top_fast_lead [get_ports survivor_ready]
set_output_delay {*}$core -max 530 [get_ports {survivor_valid survivor_req*}]
set_output_delay {*}$core -min $top_fast_lag [get_ports {survivor_valid survivor_req*}]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 2550 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 2550 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# The update bus, release, rebuilt and row-left pins meet a top flop within about 300 um. That route
# costs about 200 ps at the slow corner and a top flop's clock-to-output about 60 ps, so inputs
# get 300 ps. The update outputs add stage F's select and setup (about 110 ps after synthesis)
# and get 350 ps.

# update bus to stage F
set update_outputs [get_ports {upd_valid upd_data* upd_beat* upd_row_* upd_col_*}]
set_output_delay {*}$core -max 350 $update_outputs
set_output_delay {*}$core -min 0 $update_outputs
set_input_delay {*}$core -max 300 [get_ports upd_ready]
set_input_delay {*}$core -min 0 [get_ports upd_ready]

# returns from the slices and the result merge
set_input_delay {*}$core -max 300 [get_ports {rel_pulse* rebuilt_left row_left*}]
set_input_delay {*}$core -min 0 [get_ports {rel_pulse* rebuilt_left row_left*}]

# reset from the top's pipeline flop
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan, the top's budget plus up to 200 um of top route (about 200 ps), chain 4 on reg_clk
set scan_port_budget [expr {$scan_budget + 200}]
set register_chain_in [get_ports {scan_in[4]}]
set register_chain_out [get_ports {scan_out[4]}]
set core_chains_in [delete_from_list [get_ports scan_in*] $register_chain_in]
set core_chains_out [delete_from_list [get_ports scan_out*] $register_chain_out]
set_input_delay {*}$core -max 200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $scan_port_budget $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max $scan_port_budget $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out
set_input_delay {*}$register_port -max $scan_port_budget $register_chain_in
set_input_delay {*}$register_port -min 0 $register_chain_in
set_output_delay {*}$register_port -max $scan_port_budget $register_chain_out
set_output_delay {*}$register_port -min 0 $register_chain_out

# reg_rst_n is asynchronous and enters the reg_clk reset synchronizer. Bound it to one reg_clk
# cycle instead of a timed setup, and drop hold, which the synchronizer makes meaningless.
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The register handshake crosses between clk and reg_clk through ppe_sync, with the request
# fields and read data held stable while selected. Bound every crossing to one clk cycle so the
# held fields settle before the synchronized level that qualifies them, and drop hold.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
