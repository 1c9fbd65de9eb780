create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

# scan ports take 30% of the period outside the engine
set scan_budget 300

source [file join [file dirname [info script]] ppe_tracker.sdc]
