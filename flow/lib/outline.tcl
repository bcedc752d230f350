proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Cells, SRAMs and the taps still to come fill the core to the given utilization. The core
# is width:height = aspect, on whole sites and rows, with a margin of four rows to the die.
# Flops count at the size of the scan flops that replace them at the end of the floorplan.
proc derive_outline {aspect utilization tap_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }

  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]]

  # each row gets two end taps and one tap per two tap distances
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set width [expr {sqrt($core_area * $aspect)}]
    set height [expr {$width / $aspect}]
    set taps [expr {$height / $row_height * (2 + $width / (2.0 * $tap_distance))}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  }

  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  set margin [expr {4 * $row_height}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

  puts [format "outline: cells %.0f um2, SRAMs %.0f um2, about %.0f taps, core %.3f x %.3f um" \
    $cell_area $macro_area $taps $width $height]
}
