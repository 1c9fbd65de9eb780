create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Scan shift on at every scan flop's SE pin. The port stays free because OpenSTA
# disables the CLK to GCLK arcs of the kit's clock gates as constant wherever a 1
# reaches their SE pin, and clk would then stop at every gate. A netlist from
# before scan insertion has no SE pins and nothing to hold.
set scan_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SE"]
if {[llength $scan_enables] > 0} {
  set_case_analysis 1 $scan_enables
}

# scan ports take 30% of the period outside the engine
set scan_budget 3000

source [file join [file dirname [info script]] ppe_top.sdc]

# scan_en is live in shift, and its budget of 0 reads a fraction of a ps below zero
# against the mean arrival, because the reference register is only the one nearest
# the mean. It takes the scan ports' share of the shift period instead.
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
