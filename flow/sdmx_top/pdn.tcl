add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# local grid and top straps
# The partitions block M1 to M6, so the local rails and straps stay in the regions and
# channels. M8 and M9 carry only power: their 1.6 um pairs stand as close as the 1 um spacing
# of wide metal allows. The M9 straps are the die's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 pairs stand on the same lattice as the partitions' straps, so that a signal track
# that is free over a partition stays free in the bands and channels beyond it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset 1.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules, so those cuts get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Each partition has its own M7 straps, so the core grid's M7 stops at its edges. Its pairs stand
# on the core grid's lattice (a VSS strap centred 1.7 um past the core's edge, modulo the
# pitch), taking the pair nearest its vertical centre line: the drop analysis puts a partition's
# whole current on the centre of each M6 pin, and the M6 run from there to the nearest strap
# otherwise sets the reading. The pitches are the widest that keep each partition's own drop,
# fed only where M7 crosses its pins, near the drop that it reads with whole pins
# (runs/top-power).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lattice [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu) + 1.7}]
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell ni {sdmx_slice sdmx_lookup}} {
    continue
  }
  set pitch [expr {$cell eq "sdmx_slice" ? 5.4 : 10.8}]
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set centre [expr {$left + [[$inst getMaster] getWidth] / double($dbu) / 2 - (0.544 + 0.072) / 2}]
  set first [expr {$lattice + round(($centre - $lattice) / $pitch) * $pitch}]
  define_pdn_grid -name [$inst getName] -voltage_domains CORE -macro -instances [$inst getName] -halo "0 0"
  add_pdn_stripe -grid [$inst getName] -layer M7 -width 0.544 -spacing 0.072 -pitch $pitch \
    -offset [expr {fmod($first - $left, $pitch)}]
  add_pdn_connect -grid [$inst getName] -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid [$inst getName] -layers {M7 M8}
}
