# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps, as in the partition
# Start the M5 straps 1.38 um in, as the partition's do, since the via stacks of straps at the die's edge meet the west pins' M4 ends.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.38
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over the whole die, where M7 reaches the partitions' M6 pins and M8 and M9 spread the bumps' current
# Draw M8 and M9 at their maximum width of 2 um and closest spacing of 1 um, because each partition draws about 5.8 W/mm2 under bumps 50 um apart.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6 as the deck wants, which the default via arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions, whose M6 supply pins meet the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dpd_chain -halo {1.08 2.7 1.08 2.7}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
