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
