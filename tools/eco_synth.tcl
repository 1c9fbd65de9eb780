set out $::env(ECO_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# only the kinds that the spare clusters hold
set_dont_use [get_lib_cells *]
unset_dont_use $::env(ECO_CELLS)
set_port_buffer -none

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(ECO_TOP) {*}$::env(ECO_FILES)
read_sdc $::env(ECO_SDC)

synthesize
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist -flat $::env(ECO_NETLIST)
