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

# Trunk along the south channel, one repeater under each partition's clock pin.
# Each tap is then delayed so that the partition's registers, at its own
# measured insertion, center on the window.
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
set trunk_y [expr {$bus_channel / 2.0 - 1.0}]
set tap_y [expr {$bus_channel - 3.0}]
set partition_taps [build_clock_trunk $port_net $partition_pins BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL $trunk_y $tap_y]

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
