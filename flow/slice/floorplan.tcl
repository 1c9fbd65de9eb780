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

# banks in rows from the south, macro 0 of each bank in the west column
set memories [instances_of fakeram7_64x256]
if {[llength $memories] != 8} {
  error "expected 8 bank macros, found [llength $memories]"
}
set master [[lindex $memories 0] getMaster]
set memory_width [expr {[$master getWidth] / double($dbu)}]
set memory_height [expr {[$master getHeight] / double($dbu)}]
set stack_gap 2.16
set stack_height [expr {4 * $memory_height + 3 * $stack_gap}]
set stack_bottom [expr {$core_bottom + ($core_top - $core_bottom - $stack_height) / 2}]

# the pins sit on the macro's west edge, so the west column is mirrored to
# turn them towards the logic in the middle.
foreach memory $memories index [lsearch -all $memories *] {
  set bank [expr {$index / 2}]
  set y [snap_up [expr {$stack_bottom + $bank * ($memory_height + $stack_gap)}] 0.27]
  if {$index % 2 == 0} {
    place_macro -macro_name [$memory getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$memory getName] -location [list [expr {$core_right - $memory_width}] $y] -orientation R0
  }
  $memory setPlacementStatus FIRM
}

# update and release north, results, reset and scan south
set_io_pin_constraint -region top:* -pin_names [port_names {upd_* rel_pulse*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {res_* rst_n scan_*}]
set_io_pin_constraint -group -order -pin_names [port_names {upd_data*}]
set_io_pin_constraint -group -order -pin_names [port_names {res_data*}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

tapcell -tapcell_master $::env(KIT_TAP) -endcap_master $::env(KIT_TAP) \
  -distance 25 -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_ROOT)/flow/lib/block_grid.tcl
