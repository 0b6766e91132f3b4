# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP CELL REGIONS AND MESH
# The north strip, the middle band, the channels and the east strip get the
# partitions' own grid: followpins on M1 and M2, straps on M5 and M6. M7
# straps run over everything and join the M6 straps, inside the partitions
# too, to the M8 and M9 mesh. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# The middles of the slices' M6 supply pins, where sign-off draws each
# slice's current, lie at x = 97.12 and 299.0 um. The periodic M7 straps pass
# within 0.5 um of them on VDD at the western slices only, and 2.5 to 5.4 um
# away otherwise, where the thin M6 pins carried the current the rest of the
# way: VSS dropped 2.30% at u_slice2 (top_base_final_20). One more strap of
# each rail passes 0.9 um from each line.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 201.88 -offset 95.86 -nets VSS
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 201.88 -offset 94.06 -nets VDD
# M8 and M9 carry no signals, so they are wide and close. Sign-off charges a
# partition's whole current to the middles of its M6 supply pins, which lie
# on one vertical line through the middle of each slice (x = 97.12 and
# 299.0 um). The M9 pair of each 50 um pitch straddles that line, 5.4 um
# apart, so that no supply current runs far along M8 to reach it; with M9
# 7.5 um (VDD) and 17.5 um (VSS) to the side, the narrow revision's drop
# was 3.6% and 4.9%, most of it in M8 next to the line. M8 pairs every
# 10.8 um keep the M7 runs from M8 down to each M6 pin under 5.4 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 6.25
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.4 -pitch 50.0 -offset 42.26
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts on V6 and V8 are spread wider than pdngen's default arrays, which
# break the kit's cut spacing rules on these layers.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are M6 straps, and each M7 strap that crosses one gets
# a via.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {efb_slice efb_resolve} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
