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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.7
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
# Each partition has its own M7 straps, so the core grid's M7 stops at its edges. They are
# placed by pitch from the partition's vertical centre line, with a VSS and a VDD strap on either
# side of it: the drop analysis puts a partition's whole current on the centre of each M6 pin,
# and the M6 run from there to the nearest strap otherwise sets the reading. The pitches are
# the widest that keep each partition's own drop, fed only where M7 crosses its pins, near the
# drop that it reads with whole pins (runs/top-power).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
foreach {cell pitch} {sdmx_slice 5.4 sdmx_lookup 10.8} {
  set width [expr {[[[ord::get_db] findMaster $cell] getWidth] / double($dbu)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    set box [$inst getBBox]
    set below [expr {([$box yMin] - [$die yMin]) / double($dbu)}]
    set above [expr {([$die yMax] - [$box yMax]) / double($dbu)}]
    foreach other [[ord::get_db_block] getInsts] {
      set other_box [$other getBBox]
      if {![[$other getMaster] isBlock] || $other eq $inst
          || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
        continue
      }
      if {[$other_box yMin] >= [$box yMax]} {
        set above [expr {min($above, ([$other_box yMin] - [$box yMax]) / 2.0 / $dbu)}]
      } elseif {[$other_box yMax] <= [$box yMin]} {
        set below [expr {min($below, ([$box yMin] - [$other_box yMax]) / 2.0 / $dbu)}]
      }
    }
    set halo [list 0 [expr {$below < 12 ? $below : 0}] 0 [expr {$above < 12 ? $above : 0}]]
    puts "pdn: [$inst getName] halo $halo"
    define_pdn_grid -name [$inst getName] -voltage_domains CORE -macro -instances [$inst getName] -halo $halo
    add_pdn_stripe -grid [$inst getName] -layer M7 -width 0.544 -spacing 0.072 -pitch $pitch \
      -offset [expr {fmod($width / 2 - (0.544 + 0.072) / 2, $pitch)}] -extend_to_boundary
    add_pdn_connect -grid [$inst getName] -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid [$inst getName] -layers {M7 M8}
  }
}
