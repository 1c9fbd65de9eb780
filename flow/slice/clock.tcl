
# M5 holds the trunk, which is far below the platform's average clock wire
set_wire_rc -clock -layer M5

set memories [detach_memory_clocks clk]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[tree_options $skew_limit]
attach_memory_clocks $memories BUFx8_ASAP7_75t_SL
