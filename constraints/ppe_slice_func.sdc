create_clock -name clk -period 1000 [get_ports clk]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ppe_slice.sdc]

# Scan ports move only at the shift clock (10000 ps), so their setup gets ten clk cycles as in
# the shift mode. Hold stays on the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_in*]
set_multicycle_path -hold 9 -from [get_ports scan_in*]
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]
