create_clock -name clk -period 1000 [get_ports clk]

# scan ports take 30% of the period outside the engine
set scan_budget 300

# no case analysis on scan_en, so that the flow also repairs hold on the shift paths
source [file join [file dirname [info script]] ppe_slice.sdc]
