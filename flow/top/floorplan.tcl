set block [ord::get_db_block]
set dbu [$block getDefUnits]

set tracker [instances_of ppe_tracker]
set slices [instances_of ppe_slice]
if {[llength $tracker] != 1 || [llength $slices] != 4} {
  error "expected one tracker and four slices"
}
set partition_height [expr {[[$tracker getMaster] getHeight] / double($dbu)}]

# Partition origins sit on the common grid of the M3 and M5 tracks in x (36 and
# 48 nm) and of the M4 tracks in y, so that their pins land on the top's tracks,
# and are rounded down to keep every channel within its width. The tracker
# stands east of a strip of rows along the west edge, which holds the buffers
# of the ingest and survivor ports.
set grid 0.144
set bottom [expr {floor($bus_channel / 0.048) * 0.048}]
set die_height [expr {2 * $bottom + $partition_height}]
set origins {}
set x [expr {$core_margin + $west_strip + $halo}]
foreach partition [concat $tracker $slices] {
  set x [expr {ceil($x / $grid - 1e-9) * $grid}]
  lappend origins $x
  set right [expr {$x + [[$partition getMaster] getWidth] / double($dbu)}]
  set x [expr {floor(($right + $base_channel) / $grid + 1e-9) * $grid}]
}

# The narrowed revision gives back 20 um at the east edge. Slice k moves west
# by k quarters of that, to the nearest grid step (5.040, 10.080, 14.976 and
# 20.016 um), and the die by exactly 20 um. The base's east channel is short by
# the last step's excess, so that the narrowed one is exactly its width.
set give_back 20.0
set last_move [expr {round($give_back / $grid) * $grid}]
set die_width [expr {$right + $east_channel - ($last_move - $give_back)}]
if {$narrowed} {
  set moved {}
  foreach x $origins step {0 1 2 3 4} {
    lappend moved [expr {$x - round($step * $give_back / 4.0 / $grid) * $grid}]
  }
  set origins $moved
  set die_width [expr {$die_width - $give_back}]
}
puts [format "outline: die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site $::env(KIT_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(KIT_TRACKS)

foreach partition [concat $tracker $slices] x $origins {
  place_macro -macro_name [$partition getName] -location [list $x $bottom] -orientation R0 -exact
  $partition setPlacementStatus FIRM
}

# The update bus register broadcasts to all four slices, so it is held in the
# middle of the north channel, within about 330 um of every slice's pins. Left
# to the placer it sits beside the tracker, 450 um from slice 3.
set payload_half_width 70.0
set payload_region [odb::dbRegion_create $block update_payload]
odb::dbBox_create $payload_region \
  [expr {round(($die_width / 2 - $payload_half_width) * $dbu)}] \
  [expr {round(($bottom + $partition_height + $halo) * $dbu)}] \
  [expr {round(($die_width / 2 + $payload_half_width) * $dbu)}] \
  [expr {round(($die_height - $core_margin) * $dbu)}]
set payload_group [odb::dbGroup_create $payload_region update_payload]
set payload_count 0
foreach inst [$block getInsts] {
  if {[string match u_distribute.main_payload* [$inst getName]]} {
    $payload_group addInst $inst
    incr payload_count
  }
}
puts "floorplan: $payload_count update bus registers held in the middle of the north channel"

# ports on the west, east and south edges only, or as the base revision has them
face_partition_pins {ingest_* survivor_*}
if {[info exists ::env(FLOW_PIN_TABLE)]} {
  place_pins_from $::env(FLOW_PIN_TABLE) $die_width
} else {
  set_io_pin_constraint -region right:$bus_channel-[expr {$die_height / 2}] -pin_names [port_names {result_*}]
  set_io_pin_constraint -region bottom:10-200 -pin_names [port_names {reg_* scan_*}]
  set_io_pin_constraint -group -order -pin_names [port_names {result_data*}]
  place_pin -pin_name clk -layer M5 -location {4.0 0} -force_to_die_boundary
  place_pin -pin_name rst_n -layer M5 -location {6.0 0} -force_to_die_boundary
  place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2
}

source $::env(FLOW_ROOT)/flow/top/ports.tcl
set port_buffers [buffer_ports_at_top BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL]

# rows only in the bus channels and the west strip, since the gaps between
# partitions are too narrow for taps
set first_rows [lmap row [$block getRows] {list [[$row getBBox] yMin] [$row getOrient] [$row getSite]}]
tapcell -tapcell_master $::env(KIT_TAP) -endcap_master $::env(KIT_TAP) \
  -distance 25 -halo_width_x $halo -halo_width_y $halo -row_min_width 14
strip_rows $first_rows $core_margin [expr {[lindex $origins 0] - $halo}] $::env(KIT_TAP)
place_beside_pins $port_buffers

source $::env(FLOW_ROOT)/flow/top/grid.tcl
