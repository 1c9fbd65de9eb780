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

# Every slice port meets a top flop within about 300 um of the pin. At the slow corner that
# route costs about 200 ps, and a top flop's clock-to-output about 60 ps, so inputs get 300 ps.
# Outputs into the top's data registers add a two-level select and setup (about 140 ps) to the
# route and get 350 ps. The readies and res_valid steer the load of 300 to 550 top flops, which
# took up to 420 ps plus a 30 ps setup after synthesis, so they get 650 ps and leave the slice
# 320 ps for its own registered output.

# update bus from stage F
set update_inputs [get_ports {upd_data* upd_beat* upd_row_valid upd_row_op* upd_row_acc* upd_row_tag* upd_col_valid upd_col_op* upd_col_acc* upd_col_tag*}]
set_input_delay {*}$core -max 300 $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max 650 [get_ports {upd_row_ready upd_col_ready}]
set_output_delay {*}$core -min 0 [get_ports {upd_row_ready upd_col_ready}]

# result stream to the merge stage
set_input_delay {*}$core -max 300 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 650 [get_ports res_valid]
set_output_delay {*}$core -min 0 [get_ports res_valid]
set_output_delay {*}$core -max 350 [get_ports {res_data* res_tag*}]
set_output_delay {*}$core -min 0 [get_ports {res_data* res_tag*}]

# release pulses
set_output_delay {*}$core -max 350 [get_ports rel_pulse*]
set_output_delay {*}$core -min 0 [get_ports rel_pulse*]

# reset from the top's pipeline flop
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan, the top's budget plus up to 600 um of top route (about 400 ps)
set scan_port_budget [expr {$scan_budget + 400}]
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $scan_port_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_port_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
