add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# channel rails, M7 straps over the partitions' M6 pins, M8 and M9 mesh for the bumps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# A pair of M8 straps lies in each bus channel, since the north channel's
# rows, which hold the update bus, dropped 11 mV on VSS 14 um from the nearest.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 20.592 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# The V6 cuts of a via array need 45 nm between them, more than the default pitch
# leaves. Two cuts a stack keep the pads on M3 to M6 narrow: with seven, the stacks
# at every rail took a third of the horizontal tracks across each strap in the
# channels, and the narrowed top's north channel could not be routed there.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9}

define_pdn_grid -name partitions -macro -cells {ppe_tracker ppe_slice} -halo 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
