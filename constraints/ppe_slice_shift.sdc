create_clock -name clk -period 10000 [get_ports clk]

# scan shift on
set_case_analysis 1 [get_ports scan_en]

# scan ports take 30% of the period outside the engine
set scan_budget 3000

source [file join [file dirname [info script]] ppe_slice.sdc]
