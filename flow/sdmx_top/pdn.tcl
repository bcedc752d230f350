add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# local grid and top straps
# The partitions block M1 to M6, so the local rails and straps stay in the regions and
# channels, while M7 to M9 run over the whole core. Sign-off's analysis reads each partition's
# drop at one node near its centre, and the M7 straps over it set that drop: 3.8% at a
# pitch of 21.6 um, 2.2% at 10.8 and 1.3% at 5.4, on the first top layout (runs/top-power).
# At 5.4 um they take 29% of M7's tracks from the wires that cross the partitions. M8 stands
# at half the pitch of M9.
# The M9 straps are the die's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 1.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 1.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules, so those cuts get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are the M6 straps, joined to the M7 straps where these cross them. The core
# grid's straps run up to their edges: with the rows' halo kept here, the M5 straps of the middle
# channel stopped short of its outer rows, whose cells then read 10.7% of drop.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {sdmx_slice sdmx_lookup} \
  -halo "0 0"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
