# A pin is kept by its cell's footprint, so that a threshold-voltage swap keeps its wires.
proc eco_route_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t}
}

proc eco_route_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [eco_route_footprint [[$inst getMaster] getName]] \
      [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc eco_route_digest {text} {
  format "%08x%08x" [zlib crc32 $text] [zlib adler32 $text]
}

# The digest reads the wire's raw opcodes and operands, so any change to a point, via, patch or
# junction shows.
proc eco_route_wire_digest {net} {
  set text {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      append text [$wire getOpcode $i] : [$wire getData $i] " "
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        append text "via [$via getName] "
      } else {
        append text "[[$sbox getTechLayer] getName] "
      }
      append text "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]; "
    }
  }
  return [eco_route_digest $text]
}

# record of cells and nets
proc eco_route_write_record {block file} {
  set out [open $file w]
  foreach inst [$block getInsts] {
    puts $out [list cell [$inst getName] [eco_route_footprint [[$inst getMaster] getName]] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    puts $out [list net [$net getName] [eco_route_digest [eco_route_net_pins $net]] \
      [eco_route_wire_digest $net] [$net isSpecial]]
  }
  close $out
}

proc eco_route_read_record {file} {
  set record [dict create cells {} nets {}]
  set in [open $file]
  while {[gets $in line] >= 0} {
    switch [lindex $line 0] {
      cell {
        dict set record cells [lindex $line 1] [lrange $line 2 end]
      }
      net {
        dict set record nets [lindex $line 1] [lrange $line 2 end]
      }
    }
  }
  close $in
  return $record
}

proc eco_route_read_list {file} {
  set in [open $file]
  set names [split [string trim [read $in]] \n]
  close $in
  return $names
}

# wiring as text
# A junction names the point it branches from by its place in the wire, so the ids that the
# decoder gives are written out and mapped again when the wire is built.
proc eco_route_wire_text {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 - 2 - 3 {
        set kind [lindex {junction short vwire} [expr {$opcode - 1}]]
        lappend ops [list $kind [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      }
      4 {
        lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      5 {
        lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      6 {
        lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      7 {
        lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      8 {
        # getRect has no Tcl binding. Its four offsets follow the opcode in the raw data.
        set index [$decoder getJunctionId]
        lappend ops [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        lappend ops [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      12 {
        break
      }
      default {
        error "wire of [[$wire getNet] getName]: opcode $opcode is not handled"
      }
    }
  }
  return $ops
}

# A path's rule follows its path opcode, so each path is opened once its next opcode is known.
proc eco_route_wire_build {net ops} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  set pending {}
  foreach op [concat $ops {{end}}] {
    set kind [lindex $op 0]
    if {$pending ne ""} {
      set rule NULL
      if {$kind eq "rule"} {
        set ndr [$block findNonDefaultRule [lindex $op 1]]
        if {$ndr eq "NULL"} {
          error "net [$net getName]: no rule [lindex $op 1]"
        }
        set rule [$ndr getLayerRule [lindex $pending 1]]
      }
      lassign $pending path_kind layer type junction
      switch $path_kind {
        path {
          if {$rule eq "NULL"} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type $rule
          }
        }
        junction {
          if {$rule eq "NULL"} {
            $encoder newPath [dict get $ids $junction] $type
          } else {
            $encoder newPath [dict get $ids $junction] $type $rule
          }
        }
        short {
          $encoder newPathShort [dict get $ids $junction] $layer $type
        }
        vwire {
          $encoder newPathVirtualWire [dict get $ids $junction] $layer $type
        }
      }
      set pending {}
      if {$kind eq "rule"} {
        continue
      }
    }
    switch $kind {
      path {
        set pending [list path [eco_route_layer $tech [lindex $op 1]] [lindex $op 2] {}]
      }
      junction - short - vwire {
        lassign $op - junction layer type
        set pending [list $kind [eco_route_layer $tech $layer] $type $junction]
      }
      point {
        lassign $op - x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $op - x y extension id
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      via {
        set via [$block findVia [lindex $op 1]]
        if {$via eq "NULL"} {
          error "net [$net getName]: no via [lindex $op 1] in the block"
        }
        dict set ids [lindex $op 2] [$encoder addVia $via]
      }
      tech_via {
        set via [$tech findVia [lindex $op 1]]
        if {$via eq "NULL"} {
          error "net [$net getName]: no via [lindex $op 1] in the technology"
        }
        dict set ids [lindex $op 2] [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 4]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $op 1]]
      }
      rule {
        error "net [$net getName]: rule without a path"
      }
      end {
        $encoder end
      }
    }
  }
  return $wire
}

proc eco_route_layer {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return $layer
}

# corner spacing against held wiring
# The scratch router checks no corner-to-corner spacing between its nets and the held special
# wiring: change 2's first route kept 102 such corners, found by sign-off's route checker
# (slice-c2-signoff-4). This lists the held nets with a shape that faces a routed net's shape
# corner to corner closer than the layer's plain CONVEXCORNER rule of the technology LEF (M2 and
# M3 here; the CORNERONLY forms of the other layers are not read). Shapes are taken one by one,
# not merged, so a corner inside a net's own outline also counts: the list may hold more nets
# than the rule strictly names, never fewer.
proc eco_route_corner_rules {tech_lef} {
  set in [open $tech_lef]
  set text [read $in]
  close $in
  set rules [dict create]
  foreach chunk [lrange [split [string map [list "\nLAYER " \x01] $text] \x01] 1 end] {
    set layer [lindex [split $chunk] 0]
    set body [string range $chunk 0 [string first "\nEND $layer" $chunk]]
    if {[regexp {^M\d+$} $layer]
        && [regexp {CORNERSPACING CONVEXCORNER WIDTH [0-9.]+ SPACING ([0-9.]+)} $body -> spacing]} {
      dict set rules $layer $spacing
    }
  }
  return $rules
}

# Shapes of a net as {layer xmin ymin xmax ymax} on the given layers (names to DBU spacing).
proc eco_route_net_boxes {net layers} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
              lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[dict exists $layers [[$shape getTechLayer] getName]]} {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT && [dict exists $layers [[$decoder getLayer] getName]]} {
        set index [$decoder getJunctionId]
        lassign [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}] x1 y1 x2 y2
        lappend boxes [list [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
            lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[dict exists $layers [[$sbox getTechLayer] getName]]} {
        lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# Whether the corner of box {layer x0 y0 x1 y1} that faces the direction (sx, sy), each -1 or 1,
# is a convex corner of the net's shapes on that layer: no other shape of the net covers a point
# just beyond it along x, along y or diagonally.
proc eco_route_convex {boxes box sx sy} {
  lassign $box layer x0 y0 x1 y1
  set cx [expr {$sx > 0 ? $x1 : $x0}]
  set cy [expr {$sy > 0 ? $y1 : $y0}]
  foreach {px py} [list [expr {$cx + $sx}] [expr {$cy - $sy}] [expr {$cx - $sx}] [expr {$cy + $sy}] \
      [expr {$cx + $sx}] [expr {$cy + $sy}]] {
    foreach other $boxes {
      lassign $other other_layer a0 b0 a1 b1
      if {$other_layer eq $layer && $px > $a0 && $px < $a1 && $py > $b0 && $py < $b1} {
        return 0
      }
    }
  }
  return 1
}

# Returns {held_net routed_net layer x y dx dy} for each facing pair, in microns.
proc eco_route_corner_pairs {block route_nets tech_lef} {
  set dbu [$block getDbUnitsPerMicron]
  set layers [dict create]
  dict for {layer spacing} [eco_route_corner_rules $tech_lef] {
    dict set layers $layer [expr {round($spacing * $dbu)}]
  }
  if {![dict exists $layers M2] || ![dict exists $layers M3]} {
    error "no CONVEXCORNER rule read for M2 and M3 from $tech_lef"
  }
  set bucket [expr {$dbu}]
  set routed [dict create]
  set grid [dict create]
  foreach name $route_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set boxes [eco_route_net_boxes $net $layers]
    dict set routed $name $boxes
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set s [dict get $layers $layer]
      for {set i [expr {($x0 - $s) / $bucket}]} {$i <= ($x1 + $s) / $bucket} {incr i} {
        for {set j [expr {($y0 - $s) / $bucket}]} {$j <= ($y1 + $s) / $bucket} {incr j} {
          dict lappend grid "$layer $i $j" [list $name $box]
        }
      }
    }
  }
  set pairs {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[lsearch -exact $route_nets $name] >= 0 || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set seen [dict create]
    set boxes [eco_route_net_boxes $net $layers]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set s [dict get $layers $layer]
      for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
          if {![dict exists $grid "$layer $i $j"]} {
            continue
          }
          foreach other [dict get $grid "$layer $i $j"] {
            lassign $other other_name other_box
            lassign $other_box - a0 b0 a1 b1
            set dx [expr {max($a0 - $x1, $x0 - $a1)}]
            set dy [expr {max($b0 - $y1, $y0 - $b1)}]
            # Corners that face each other across no common run count too, also where two
            # edges end at the same height (dx or dy zero).
            if {$dx < 0 || $dy < 0 || $dx + $dy == 0 || $dx >= $s || $dy >= $s
                || [dict exists $seen "$other_name $layer"]} {
              continue
            }
            # the direction from the held shape towards the routed one
            set sx [expr {$a0 >= $x1 ? 1 : -1}]
            set sy [expr {$b0 >= $y1 ? 1 : -1}]
            if {$dx == 0} {
              set sx [expr {$a0 + $a1 > $x0 + $x1 ? 1 : -1}]
            }
            if {$dy == 0} {
              set sy [expr {$b0 + $b1 > $y0 + $y1 ? 1 : -1}]
            }
            if {[eco_route_convex $boxes $box $sx $sy]
                && [eco_route_convex [dict get $routed $other_name] $other_box [expr {-$sx}] [expr {-$sy}]]} {
              dict set seen "$other_name $layer" 1
              lappend pairs [list $name $other_name $layer [expr {double(min($x1, $a1) + $dx / 2) / $dbu}] \
                [expr {double(min($y1, $b1) + $dy / 2) / $dbu}] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
            }
          }
        }
      }
    }
  }
  return $pairs
}
