source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(SDMX_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

# Utilization counts every standard cell whose centre lies in the region, taps included,
# against the rows there.
set report [open $::env(SDMX_REPORT).regions.txt w]
foreach region [$block getRegions] {
  set boundary [lindex [$region getBoundaries] 0]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
        [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
      set rows [expr {$rows + [area $box]}]
    }
  }
  set used 0.0
  set cells 0
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
      set used [expr {$used + [area $box]}]
      incr cells
    }
  }
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
  }
  set margin [expr {5 * $dbu}]
  save_image -width 1400 -display_option {Nets/* false} -display_option {Misc/Regions false} \
    -area [list [expr {double([$boundary xMin] - $margin) / $dbu}] [expr {double([$boundary yMin] - $margin) / $dbu}] \
      [expr {double([$boundary xMax] + $margin) / $dbu}] [expr {double([$boundary yMax] + $margin) / $dbu}]] \
    $::env(SDMX_REPORT).[$region getName].png
  puts $report [format "%-9s %6.1f x %5.1f um, %5d cells (%d in its group), %6.0f of %6.0f um2 in rows, %.1f %%" \
    [$region getName] [expr {double([$boundary xMax] - [$boundary xMin]) / $dbu}] \
    [expr {double([$boundary yMax] - [$boundary yMin]) / $dbu}] $cells $members $used $rows \
    [expr {100.0 * $used / $rows}]]
}
close $report
