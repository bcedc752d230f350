# spare cells for late metal changes
# Each group is placed as a small cluster around a point and legalized with the rest of the
# cells. The gates are dont_touch, so that repair neither sizes nor removes them. Spare flops are
# left free, because the tree builder must connect their clock pins (ODB-0370 on a dont_touch
# instance), and they are scan flops with the scan enable of the others, so that the chains
# take them in.

set ::spare_gates {
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 4
  INVx1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
}
set ::spare_flop SDFHx1_ASAP7_75t_R

# position in um of the instance nearest to the mean position of those whose names match any of
# the patterns, so that a unit split by SRAMs still gets a point among its own cells
proc spare_centre {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set matches {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend matches [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        break
      }
    }
  }
  if {![llength $matches]} {
    utl::error FLW 920 "no instance matches $patterns for spare cells"
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $matches {lindex $point 0}]] / [llength $matches]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $matches {lindex $point 1}]] / [llength $matches]}]
  set nearest [lindex [lsort -real -index 2 [lmap point $matches {
    list {*}$point [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
  }]] 0]
  return [list [expr {[lindex $nearest 0] / $dbu}] [expr {[lindex $nearest 1] / $dbu}]]
}

# mean position in um of the cells that an instance's outputs drive
proc spare_fanout_centre {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "no instance $name for spare cells"
  }
  set count 0
  set x 0.0
  set y 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 922 "$name drives nothing"
  }
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# One group: the gate mix and the given number of flops around x y (um), their inputs on a tie
# cell of their own. Cells are set in rows of about 4 um and go to legal sites in detailed
# placement.
proc add_spare_group {name x y flops clock_net} {
  set spare_gates $::spare_gates
  set spare_flop $::spare_flop
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set supplies [dict create]
  set row_height [[$db findMaster $spare_flop] getHeight]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $tie_net

  set cells [list $tie]
  dict for {master count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      set gate [odb::dbInst_create $block [$db findMaster $master] ${name}_[llength $cells]]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $gate
    }
  }

  # scan enable of the chains, taken from a flop that the scan swap made
  set scan_enable NULL
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set scan_enable [[$inst findITerm SE] getNet]
      break
    }
  }
  if {$flops && $scan_enable eq "NULL"} {
    utl::error FLW 923 "no scan flop gives the scan enable for spare flops"
  }
  for {set index 0} {$index < $flops} {incr index} {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${name}_flop$index]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect $clock_net
    lappend cells $flop
  }

  # Supply pins are joined here, since global_connect skips dont_touch cells.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      dict set supplies [$net getSigType] $net
    }
  }
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[dict exists $supplies [$iterm getSigType]]} {
        $iterm connect [dict get $supplies [$iterm getSigType]]
      }
    }
    if {![string match SDF* [[$cell getMaster] getName]]} {
      $cell setDoNotTouch 1
    }
  }

  set left [expr {round($x * $dbu)}]
  set cell_x $left
  set cell_y [expr {round($y * $dbu)}]
  foreach cell $cells {
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [[$cell getMaster] getWidth]}]
    if {$cell_x - $left > 4 * $dbu} {
      set cell_x $left
      set cell_y [expr {$cell_y + $row_height}]
    }
  }
  puts [format "spares: %s, %d gates and %d flops at %.1f %.1f um" $name \
    [expr {[llength $cells] - $flops - 1}] $flops $x $y]
}
