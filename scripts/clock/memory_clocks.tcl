foreach lef [concat $::env(MEMORY_TECH_LEF) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
foreach lib $::env(MEMORY_LIBS) {
  read_liberty $lib
}
read_def $::env(MEMORY_DEF)

set ::clock_tree_built 1
read_sdc $::env(MEMORY_SDC)
set_propagated_clock [all_clocks]
source $::env(MEMORY_RC)
read_spef $::env(MEMORY_SPEF)
unset_timing_derate

# clock pins of the registers that a macro's inputs come from, and of those
# that its outputs reach
proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

set out [open $::env(MEMORY_OUT) w]
foreach cell [get_cells -hierarchical *] {
  if {![string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins "[get_full_name $cell]/clk"]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set write {}
  foreach pin [register_clock_pins [get_fanin -to $inputs -startpoints_only -only_cells]] {
    lappend write [get_property $pin arrival_max_rise]
  }
  set read {}
  foreach pin [register_clock_pins [get_fanout -from $outputs -endpoints_only -only_cells]] {
    lappend read [get_property $pin arrival_max_rise]
  }
  puts $out [join [list [get_full_name $cell] [get_property $clock_pin arrival_max_rise] \
    [join $write ,] [join $read ,]] "\t"]
}
close $out
