# Hold ECO from sign-off's own timing: delay buffers in front of each endpoint
# that the sign-off run of the filled layout lists under the level's hold target
# (FLOW_HOLD_LIST: pin, buffer count, slack), on the routed design before fill,
# with every other cell locked and the touched nets routed again. It writes
# hold_eco.odb, which the fill stage then reads, and the extraction in eco.spef,
# from which the views are written.
set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/checks.tcl
source $flow/lib/report.tcl

read_db $out/eco.odb
source $flow/lib/kit.tcl
set ::clock_tree_built 1
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# the repair's own hold buffer, about 11 ps at the fast corner
if {![info exists hold_eco_buffer]} {
  set hold_eco_buffer BUFx2_ASAP7_75t_R
}

set entries {}
set handle [open $::env(FLOW_HOLD_LIST)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] pin count slack
  if {![string is integer -strict $count] || $count < 1} {
    error "hold eco: bad line '$line' in $::env(FLOW_HOLD_LIST)"
  }
  lappend entries [list $pin $count]
}
close $handle

global_route -start_incremental
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set added 0
foreach entry $entries {
  lassign $entry pin_name count
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "hold eco: no pin $pin_name"
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $hold_eco_buffer -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net
    incr added
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $out/hold_eco_drc.rpt
set markers [report_route_markers $out/hold_eco_drc.rpt]
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
  foreach name [marked_nets $out/hold_eco_drc.rpt] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $out/hold_eco_drc.rpt
  set markers [report_route_markers $out/hold_eco_drc.rpt]
}
if {$markers > 0} {
  fail "hold eco: $markers routing markers left"
}
check_placement -verbose
check_supplies
puts "hold eco: [llength $entries] endpoints, $added buffers ($hold_eco_buffer)"

extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $out/eco.spef
write_db $out/hold_eco.odb
write_def $out/hold_eco.def
write_verilog $out/hold_eco.v
