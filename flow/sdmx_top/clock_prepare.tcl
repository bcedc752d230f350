# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5, at 19.
set_wire_rc -clock -layer M5

# region trees
# Regions A and B lie south and north of the lookup partition, 190 um apart, and the scan
# pipeline's flops sit at the west end of the middle channel. One register tree over all of
# them put its branch points off-centre and left 120 um leaf nets in region A's east half
# (250 ps of wire at SS, 240 at FF, so the two corners saw different skews). Each region's
# registers therefore hang on a buffer of their own at the region's west end, beside the channel
# that the trunk comes down, and the tree builder makes one tree a region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lookup [[$block findInst u_lookup] getBBox]
set middle [expr {([$lookup yMin] + [$lookup yMax]) / 2}]
set root [[$block findBTerm clk_core] getNet]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set region_roots [dict create \
  a [list [expr {[$lookup xMin] - round(5.0 * $dbu)}] [expr {[$lookup yMin] - round(3.0 * $dbu)}]] \
  b [list [expr {[$lookup xMin] - round(5.0 * $dbu)}] [expr {[$lookup yMax] + round(1.0 * $dbu)}]]]
set sinks [dict create a {} b {} p {}]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$iterm isOutputSignal]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < [$lookup xMin] - round(20.0 * $dbu)} {
    dict lappend sinks p $iterm
    continue
  }
  dict lappend sinks [expr {$y < $middle ? "a" : "b"}] $iterm
}
dict set region_roots p [list [expr {[$lookup xMin] - round(15.0 * $dbu)}] $middle]
dict for {region location} $region_roots {
  set buffer [odb::dbInst_create $block $master clkbuf_region_${region}_clk_core]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_region_$region]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach iterm [dict get $sinks $region] {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "clock: region %s, %d sinks on clkbuf_region_%s_clk_core at (%.1f, %.1f) um" [string toupper $region] \
    [llength [dict get $sinks $region]] $region [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
global_connect
