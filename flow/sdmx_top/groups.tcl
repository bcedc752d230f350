set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# 2 um clears the partitions' row halo of 1.08 um by more than a row.
set clearance [expr {round(2.0 * $dbu)}]

# repeaters over the partitions
# Repair puts the repeaters of the wires that cross a partition along their route, over the
# partition, where no row is. Each is moved to the nearer of the partition's north and south
# edges, beyond the row halo, so that legalization has only a short way to go.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $partitions {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $clearance - [[$inst getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + $clearance}]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
}
puts "groups: $moved repeaters moved off the partitions"

# Repair buffers join no group, and cells outside a fence may not stand in it, so each new cell
# joins the group of the region that it was placed in or next to. Those in the halo between a
# region and the lookup partition would otherwise have no row within reach.
set joined 0
foreach region [$block getRegions] {
  set boundary [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$boundary xMin] - $clearance && $x < [$boundary xMax] + $clearance &&
        $y >= [$boundary yMin] - $clearance && $y < [$boundary yMax] + $clearance} {
      $group addInst $inst
      incr joined
    }
  }
}
puts "groups: $joined new cells joined the group of their region"

global_connect
