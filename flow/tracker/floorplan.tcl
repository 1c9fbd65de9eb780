block_outline $utilization $die_height $core_margin $die_width_fixed
source $::env(KIT_TRACKS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# The staging buffer sits in the northeast corner, where the update bus
# leaves, but below a strip for the bus's output register. Flush with the edge
# it left the 300 update pins to squeeze past it through the core margin.
set update_strip 20.0
set staging [instances_of fakeram7_64x256]
if {[llength $staging] != 2} {
  error "expected 2 staging macros, found [llength $staging]"
}
set master [[lindex $staging 0] getMaster]
set staging_width [expr {[$master getWidth] / double($dbu)}]
set staging_height [expr {[$master getHeight] / double($dbu)}]
set stack_gap 2.16
foreach memory $staging index {0 1} {
  set y [expr {$core_top - $update_strip - ($index + 1) * $staging_height - $index * $stack_gap}]
  set y [expr {floor($y / 0.27) * 0.27}]
  place_macro -macro_name [$memory getName] -location [list [expr {$core_right - $staging_width}] $y] -orientation R0
  $memory setPlacementStatus FIRM
}

# status memory on the west edge beside ingest, mirrored so its pins face east
set status [instances_of fakeram7_256x32]
if {[llength $status] != 1} {
  error "expected 1 status macro, found [llength $status]"
}
set master [[lindex $status 0] getMaster]
set status_height [expr {[$master getHeight] / double($dbu)}]
set y [snap_up [expr {($core_bottom + $core_top - $status_height) / 2}] 0.27]
place_macro -macro_name [[lindex $status 0] getName] -location [list $core_left $y] -orientation MY
[lindex $status 0] setPlacementStatus FIRM

# Ingest and survivors west, register port south, and the update bus on the
# eastern half of the north edge. That half is too short for the bus on M5
# alone, so north pins may use M3 as well.
set split [expr {$die_width / 2}]
set_io_pin_constraint -region left:* -pin_names [port_names {ingest_* survivor_*}]
set_io_pin_constraint -region top:$split-$die_width -pin_names [port_names {upd_*}]
set_io_pin_constraint -region top:0-$split -pin_names [port_names {rel_pulse*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {reg_* rst_n scan_* rebuilt_left row_left*}]
set_io_pin_constraint -group -order -pin_names [port_names {upd_data*}]
set_io_pin_constraint -group -order -pin_names [port_names {ingest_data*}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2

tapcell -tapcell_master $::env(KIT_TAP) -endcap_master $::env(KIT_TAP) \
  -distance 25 -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_ROOT)/flow/lib/block_grid.tcl
