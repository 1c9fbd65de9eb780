set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/checks.tcl
source $flow/lib/report.tcl
source $flow/patch_edit.tcl

# the base layers' final database
read_db $::env(PATCH_BASE)/final.odb
source $flow/lib/kit.tcl
set ::clock_tree_built 1
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# With placement frozen, the patch's logic is new cells: fill is taken out,
# the new cells are legalized among the locked base cells, the patch alone is
# repaired on the routed extraction, and fill goes back.
set placed [expr {$::env(PATCH_MODE) eq "placed"}]
if {$placed} {
  remove_fillers
}
global_route -start_incremental
source $::env(PATCH_EDIT)
set touched [eco_apply eco_]
if {$placed} {
  set locked {}
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::eco_created $inst] >= 0} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  detailed_placement
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/patch_drc.rpt
set markers [report_route_markers $out/patch_drc.rpt]
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
  foreach name [marked_nets $out/patch_drc.rpt] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $out/patch_drc.rpt
  set markers [report_route_markers $out/patch_drc.rpt]
}
if {$placed} {
  repair_routed $::env(KIT_RCX) $eco_setup_margin $eco_hold_margin $out/patch_drc.rpt
  report_route_markers $out/patch_drc.rpt
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fillers
  global_connect
}
check_placement -verbose
check_supplies

extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $out/eco.spef
read_spef $out/eco.spef
report_placed $out patch

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
