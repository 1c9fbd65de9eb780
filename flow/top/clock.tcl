# The top's own registers are centred on 514 ps once the tree is evened.
# From the tree stage to flat timing of the routed chip, release 1.2's
# earliest register moved 13 ps earlier and its latest, behind a clock gate,
# 25 ps later, so the centre sits 6 ps below the window's.
set register_center 514.0
set pad_cells {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set pad_tolerance 9.0

# the tap's drive then takes the pin to its target within a few ps
set tap_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

set_wire_rc -clock -layer M5

# the top's own registers
set partition_pins {}
foreach entry [detach_memory_clocks clk] {
  lappend partition_pins [lindex $entry 0]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[tree_options $skew_limit]
estimate_parasitics -placement

# Trunk along the south channel, one repeater under each partition's clock pin
# and further repeaters between them, so that no trunk wire is longer than
# trunk_segment. Each tap is then delayed so that the partition's registers, at
# its own measured insertion, center on the window.
#
# The taps near the root wait for the far ones through delay cells, whose delay
# halves from the slow corner to the fast one, while a long trunk wire's barely
# changes; and routing made the wires of release 1.3's first layouts up to
# 68 ps slower at the east end than the placement estimates that the taps were
# set on. Shorter wires between repeaters make the trunk's delay mostly cell
# delay, which follows the delay cells across corners, and leave less wire to
# misjudge.
set trunk_segment 80.0
proc build_segmented_trunk {port_net pins repeater tap y tap_y segment} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set ordered {}
  foreach pin $pins {
    lassign [$pin getAvgXY] - px py
    lappend ordered [list [expr {$px / double($dbu)}] $pin]
  }
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set source $port_net
  set taps {}
  set stage 0
  set index 0
  foreach entry [lsort -real -index 0 $ordered] {
    lassign $entry x pin
    set between [expr {int(ceil(($x - $x0) / $segment)) - 1}]
    for {set k 1} {$k <= $between} {incr k} {
      set cell [make_clock_cell $repeater "clock_trunk$stage" $source [expr {$x0 + ($x - $x0) * $k / ($between + 1.0)}] $y]
      set source [[$cell findITerm Y] getNet]
      incr stage
    }
    set cell [make_clock_cell $repeater "clock_trunk$stage" $source $x $y]
    set source [[$cell findITerm Y] getNet]
    incr stage
    set branch [make_clock_cell $tap "clock_tap$index" $source $x $tap_y]
    $pin connect [[$branch findITerm Y] getNet]
    lappend taps [list $pin $branch]
    incr index
    set x0 $x
  }
  global_connect
  puts "clock: trunk of $stage repeaters for [llength $taps] partition taps, wires of at most $segment um"
  return $taps
}

set port_net [[[ord::get_db_block] findBTerm clk] getNet]
set trunk_y [expr {$bus_channel / 2.0 - 1.0}]
set tap_y [expr {$bus_channel - 3.0}]
set partition_taps [build_segmented_trunk $port_net $partition_pins BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  $trunk_y $tap_y $trunk_segment]

create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_trunk* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
route_trunk $trunk_nets M6
estimate_parasitics -placement

# The tree's root is delayed so that the top's registers sit in the middle of
# the window, where the partitions' registers are put too. It is padded once
# the trunk loads the port.
foreach pin [$port_net getITerms] {
  if {![string match clock_trunk* [[$pin getInst] getName]]} {
    set root [$pin getInst]
  }
}
center_root $root $register_center $pad_cells $pad_tolerance

foreach entry $partition_taps {
  lassign $entry pin tap
  set inst [$pin getInst]
  lassign [partition_insertion $inst slow] early late
  set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
  set spread [expr {[clock_arrival $pin_name] - [get_property [get_pins $pin_name] arrival_min_rise]}]
  set target [expr {$window_center - ($early + $late - $spread) / 2.0}]
  set tap_input "[$tap getName]/A"
  set count [pad_clock_input $tap [expr {[clock_arrival $tap_input] + $target - [clock_arrival $pin_name]}] \
    $pad_cells $pad_tolerance]
  set drive [tune_drive $tap $pin_name $target $tap_cells]
  puts [format "clock: %s pin at %.1f ps after %d delay cells and a %s tap, target %.1f" [$inst getName] \
    [clock_arrival $pin_name] $count $drive $target]
}

# repair must leave the trunk and the delays as they were set
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(trunk|tap)|_pad[0-9]+$} [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
