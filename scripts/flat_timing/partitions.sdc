# The top's constraints see the partitions as timing views, which already hold
# these exceptions of the partitions' own constraints. Flat, they must be given again.

# macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# register handshake in the tracker, the only place where clk and reg_clk meet
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The top bounds reg_rst_n at the tracker's pin, which is no endpoint once the
# tracker is flat, so the tracker's own bound from the port applies instead.
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
