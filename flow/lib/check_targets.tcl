# usage: openroad -exit -no_init check_targets.tcl
# env: SDMX_TARGETS_DATABASE (.odb of any level), SDMX_TARGETS_DAMAGE (optional)

read_db $::env(SDMX_TARGETS_DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set rows 0

proc row {name ok measured target} {
  global misses rows
  incr rows
  if {!$ok} {
    incr misses
  }
  puts [format "%-5s %-24s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $measured $target]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# A damaged copy swaps every RVT cell for its SLVT twin and, at the top, moves the lookup
# partition 6 um west, to show that the check catches both.
if {[info exists ::env(SDMX_TARGETS_DAMAGE)]} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
  }
  set lookup [$block findInst u_lookup]
  if {$lookup ne "NULL"} {
    lassign [$lookup getLocation] x y
    $lookup setPlacementStatus PLACED
    $lookup setLocation [expr {$x - 6 * $dbu}] $y
  }
  puts "note  damaged: $swapped cells made SLVT"
}

puts "level $level, [file tail $::env(SDMX_TARGETS_DATABASE)]"
puts [format "%-5s %-24s %-34s %s" "" "target" "measured" "limit"]

# threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
row slvt_share [expr {$share <= 28.0}] [format "%.1f %% (%d of %d cells)" $share $slvt $cells] \
  "at most 28 %"

# outline of a partition
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set outlines {sdmx_slice 1.5 sdmx_lookup 1.0}
if {[dict exists $outlines $level]} {
  set aspect [dict get $outlines $level]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
  row utilization [expr {abs($utilization - 48.0) <= 2.0}] [format "%.1f %% of the core" $utilization] \
    "48 +/- 2 %"
  row aspect [expr {abs($width / $height - $aspect) <= 0.02 * $aspect}] \
    [format "%.3f (%.2f x %.2f um die)" [expr {$width / $height}] $width $height] \
    [format "%.3f +/- 2 %%" $aspect]
}

# channels of the top
# Each side of a partition is measured to the nearest partition facing it, or else to the die
# edge. The north and south sides of the lookup partition face regions B and A, which hold the
# top logic and are no channel.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sdmx_slice sdmx_lookup}} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set regions {"u_lookup north" "u_lookup south"}
foreach partition $partitions {
  lassign $partition name x0 y0 x1 y1
  foreach side {west east south north} {
    if {"$name $side" in $regions} {
      continue
    }
    switch $side {
      west {set gap [expr {$x0 - [microns [$die xMin]]}]}
      east {set gap [expr {[microns [$die xMax]] - $x1}]}
      south {set gap [expr {$y0 - [microns [$die yMin]]}]}
      north {set gap [expr {[microns [$die yMax]] - $y1}]}
    }
    set facing "die edge"
    foreach other $partitions {
      lassign $other other_name ox0 oy0 ox1 oy1
      set beside [expr {$other_name ne $name && $oy1 > $y0 && $oy0 < $y1}]
      set above [expr {$other_name ne $name && $ox1 > $x0 && $ox0 < $x1}]
      switch $side {
        west {set distance [expr {$beside && $ox1 <= $x0 ? $x0 - $ox1 : $gap}]}
        east {set distance [expr {$beside && $ox0 >= $x1 ? $ox0 - $x1 : $gap}]}
        south {set distance [expr {$above && $oy1 <= $y0 ? $y0 - $oy1 : $gap}]}
        north {set distance [expr {$above && $oy0 >= $y1 ? $oy0 - $y1 : $gap}]}
      }
      if {$distance < $gap} {
        set gap $distance
        set facing $other_name
      }
    }
    row "channel $name $side" [expr {$gap <= 10.0}] [format "%.3f um to %s" $gap $facing] "at most 10 um"
  }
}

puts "$level: $rows targets, $misses missed"
exit [expr {$misses > 0}]
