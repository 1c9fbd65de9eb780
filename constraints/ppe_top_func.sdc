create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ppe_top.sdc]

# Scan ports move only at the shift clock (10000 ps), so their setup gets the shift period as
# in the shift mode: ten clk cycles, or two of reg_clk. Hold stays on the launch edge.
set_multicycle_path -setup 10 -from $core_chains_in
set_multicycle_path -hold 9 -from $core_chains_in
set_multicycle_path -setup 10 -to $core_chains_out
set_multicycle_path -hold 9 -to $core_chains_out
set_multicycle_path -setup 2 -from $register_chain_in
set_multicycle_path -hold 1 -from $register_chain_in
set_multicycle_path -setup 2 -to $register_chain_out
set_multicycle_path -hold 1 -to $register_chain_out
