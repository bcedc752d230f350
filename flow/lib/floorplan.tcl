proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 900 "$pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc cell_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  return $area
}

# Synthesis is flat, so gates lose the name of their unit while flops keep it. A unit such as
# u_pipe_w is given the share of the cell area that its flops have of all flops.
proc unit_area {prefix} {
  set flops 0
  set unit_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      incr flops
      if {[string match "$prefix.*" [$inst getName]]} {
        incr unit_flops
      }
    }
  }
  return [expr {[cell_area] * $unit_flops / $flops}]
}

# place_macro moves the macro onto the track grid of its pins. The lower left corner given is
# that of the placed outline, whatever the orientation. Rounding to the nearest track can push
# a macro that is flush with the core edge just past it, so it is then moved in by 0.1 um.
proc place_sram {inst x y orientation} {
  lassign [core_box] core_left core_bottom core_right core_top
  lassign [macro_size $inst] width height
  if {$x + $width > $core_right - 0.05} {
    set x [expr {$core_right - $width - 0.1}]
  }
  if {$y + $height > $core_top - 0.05} {
    set y [expr {$core_top - $height - 0.1}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  if {[microns [$box xMin]] < $core_left - 0.001 || [microns [$box yMin]] < $core_bottom - 0.001 ||
      [microns [$box xMax]] > $core_right + 0.001 || [microns [$box yMax]] > $core_top + 0.001} {
    utl::error FLW 901 "[$inst getName] lies outside the core"
  }
  puts [format "%-32s %-5s %8.3f %8.3f" [$inst getName] $orientation [microns [$box xMin]] [microns [$box yMin]]]
}

# Ports that match the patterns, in the order of the patterns and bus bits in order.
proc port_names {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 902 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pins are 0.192 um long, at the layer's width, on the tracks of their layer.
proc edge_tracks {edge layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$edge in {south north}} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc place_edge_pin {edge layer name position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set length 0.192
  set width [microns [[[$block getTech] findLayer $layer] getWidth]]
  switch $edge {
    south {set location [list $position [expr {[microns [$die yMin]] + $length / 2}]]}
    north {set location [list $position [expr {[microns [$die yMax]] - $length / 2}]]}
    west {set location [list [expr {[microns [$die xMin]] + $length / 2}] $position]}
    east {set location [list [expr {[microns [$die xMax]] - $length / 2}] $position]}
  }
  if {$edge in {south north}} {
    set size [list $width $length]
  } else {
    set size [list $length $width]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spreads the ports that match the patterns evenly over the tracks of one die edge between two
# coordinates along that edge, bus bits in order. North and south pins go on M5, east and west
# pins on M6, unless other layers are given: the pins then take the layers in turn, and each
# layer's share is spread over that layer's own tracks.
proc place_edge_pins {edge from to patterns {layers {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set names [port_names $patterns]
  if {![llength $layers]} {
    set layers [expr {$edge in {south north} ? "M5" : "M6"}]
  }

  set count [llength $layers]
  for {set turn 0} {$turn < $count} {incr turn} {
    set layer [lindex $layers $turn]
    set share {}
    for {set index $turn} {$index < [llength $names]} {incr index $count} {
      lappend share [lindex $names $index]
    }
    set slots {}
    foreach track [edge_tracks $edge $layer] {
      if {$track >= $from * $dbu && $track <= $to * $dbu} {
        lappend slots $track
      }
    }
    set step [expr {double([llength $slots]) / [llength $share]}]
    if {$step < 1.0} {
      utl::error FLW 903 "[llength $share] pins do not fit on $layer on $edge between $from and $to um"
    }
    set index 0
    foreach name $share {
      place_edge_pin $edge $layer $name [microns [lindex $slots [expr {int(($index + 0.5) * $step)}]]]
      incr index
    }
  }
  puts [format "%-5s %8.3f %8.3f %4d pins on %s: %s" $edge $from $to [llength $names] $layers $patterns]
}

# facing pins
# A slice's lookup pins and the lookup's requester pins face each other across the channel
# beside the lookup, at the same heights, so that each wire is one straight M6 segment. Both
# partitions place them by their distance from the middle channel of the top, which the
# lookup straddles. Measured from a slice's north edge (its edge on the middle channel as
# drawn), the pins spread evenly between these distances, the first name farthest.
set ::facing_span {1.0 84.0}

proc facing_offsets {names} {
  lassign $::facing_span near far
  set step [expr {($far - $near) / [llength $names]}]
  set offsets [dict create]
  set index 0
  foreach name $names {
    dict set offsets $name [expr {$far - ($index + 0.5) * $step}]
    incr index
  }
  return $offsets
}

# Places each pin at the track nearest to its position along the edge.
proc place_pins_at {edge layer positions} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks [edge_tracks $edge $layer]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set used [dict create]
  dict for {name position} $positions {
    set track [expr {$first + round(($position * $dbu - $first) / double($pitch)) * $pitch}]
    if {[dict exists $used $track]} {
      utl::error FLW 904 "$name and [dict get $used $track] fall on one track"
    }
    dict set used $track $name
    place_edge_pin $edge $layer $name [microns $track]
  }
  puts [format "%-5s %4d pins on %s at given positions" $edge [dict size $positions] $layer]
}
