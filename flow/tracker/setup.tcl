set utilization 0.54
set die_height 232.2
# the outline fixed at RTL freeze (releases 1.0 to 1.2), which the top's floorplan
# and the outline goal rest on; the utilization above sized it
set die_width_fixed 56.376
set core_margin 1.08
set halo 3.0
set port_buffers 1
set placement_density 0.60

set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
  {reg_clk scan_in[4] scan_out[4]}
}
set scan_first_stages {*.meta*}

# clock arrival window of the registers, root delay cells to reach it, skew and hold margin
set insertion_limits {200 250}

# The tree is built to a window 11 ps higher at its early end, since extracted
# arrivals come out up to about 11 ps below the placement estimates that it is built on.
set tree_limits {211 250}
set root_delays {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set skew_limit 30

# memory clocks: setup floor, buffer drives and delay chains at the tap
set memory_setup_floor 20
set memory_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set memory_pads {{} BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
  {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}}

set hold_margin 18

# margins of the repair on the routed design, derived in the specification
set eco_setup_margin 5
set eco_hold_margin 17
