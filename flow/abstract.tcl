set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set corner $::env(FLOW_VIEW_CORNER)

read_db $out/final.odb

set ::env(FLOW_CORNERS) $corner
source $flow/lib/kit.tcl

# the view must not carry the port driver into its arcs
set ::skip_port_drivers 1
set ::clock_tree_built 1
source $flow/lib/constraints.tcl
read_spef $out/eco.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
write_timing_model -library_name ${top}_${corner} $out/${top}_${corner}.lib

# the top sets each partition's pin arrival from these
source $flow/lib/scan.tcl
source $flow/lib/report.tcl
source $flow/lib/checks.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
# The window is judged by make check-clock on the routed arrivals with the clock
# port's driving cell, which this session leaves out for the views, so a
# partition's window is only reported here.
lassign [insertion_range clk] early late first last
if {$::env(FLOW_BLOCK_VIEWS) eq "" && $corner eq "slow"} {
  puts [format "clock: registers on clk clocked %.1f to %.1f ps after its pin without the port's driving cell, window %s to %s ps" \
    $early $late {*}$insertion_limits]
  puts "clock: earliest $first, latest $last"
}

# A top's window holds its partitions' registers as well, which make
# check-clock judges across the levels, so its insertion takes them in: each
# partition's clock pin arrival plus its own insertion at this corner.
if {$::env(FLOW_BLOCK_VIEWS) ne ""} {
  source $flow/lib/clock.tcl
  set partitions {}
  foreach view $::env(FLOW_BLOCK_VIEWS) {
    lappend partitions [file tail $view]
  }
  unset_timing_derate
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lassign [partition_insertion $inst $corner] first last
      set pin [get_pins "[$inst getName]/clk"]
      set early [expr {min($early, [get_property $pin arrival_min_rise] + $first)}]
      set late [expr {max($late, [get_property $pin arrival_max_rise] + $last)}]
    }
  }
}
set handle [open $out/${top}_${corner}.insertion w]
puts $handle [format "clk %.1f %.1f" $early $late]
close $handle
