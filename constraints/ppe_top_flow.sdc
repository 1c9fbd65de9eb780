create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# scan ports take 30% of the period outside the engine
set scan_budget 300

# no case analysis on scan_en, so that the flow also repairs hold on the shift paths
source [file join [file dirname [info script]] ppe_top.sdc]
