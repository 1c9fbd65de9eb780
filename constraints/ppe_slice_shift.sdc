create_clock -name clk -period 10000 [get_ports clk]

# scan shift on
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ppe_slice.sdc]
