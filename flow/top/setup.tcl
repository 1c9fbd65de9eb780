set bus_channel 15.0
set base_channel 15.0
set narrowed 0
set east_channel 10.0
set core_margin 1.08
set halo 1.08
set west_strip 3.0
set port_buffers 0
set placement_density 0.50

set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

set scan_chains {
  {clk scan_in[21] scan_out[21]}
  {clk scan_in[22] scan_out[22]}
  {clk scan_in[23] scan_out[23]}
  {clk scan_in[24] scan_out[24]}
}
set scan_first_stages {*.meta*}

# clock arrival window of the registers, root delay cells to reach it, skew and hold margin
set insertion_limits {480 560}
set window_center 520.0
set window_margin 5.0

# the clock script pads the root and the partition taps itself
set root_delays {}
set skew_limit 40
set hold_margin 16

# margins of the repair on the routed design, derived in the specification
set eco_setup_margin 20
set eco_hold_margin 17
