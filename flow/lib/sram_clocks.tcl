# leaf nets of the ungated tree
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set pending [list $clock_net]
set leaves {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match SDFH* $master] && $net ni $leaves} {
      lappend leaves $net
    }
  }
}

# Each SRAM gets a copy of the leaf buffer that stands nearest to its clock pin, fed from the same
# net and placed beside the pin. Hanging the pin on that leaf itself made the leaf up to 110 ps late
# where no free-running flop stands near the SRAM, and its inputs then took 190 ps delay cells.
set dbu [$block getDbUnitsPerMicron]
set drivers {}
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach driver $drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }

  set name "clkbuf_[string map {. _ / _} [$inst getName]]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_[string map {. _ / _} [$inst getName]]"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # The macro's rows keep a halo, so the buffer starts 3 um outside the edge that holds the pin.
  set box [$inst getBBox]
  set width [[$nearest getMaster] getWidth]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - 3 * $dbu - $width}]
  } else {
    set buffer_x [expr {[$box xMax] + 3 * $dbu}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/clk from a copy of %s, %.1f um away" [$inst getName] [$nearest getName] \
    [expr {$best / double($dbu)}]]
}
