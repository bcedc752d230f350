# Once the tree is built, the chains are stitched again, leaf net by leaf net. Flops on one leaf
# are clocked within a few ps of each other, so a shift path inside a leaf meets hold without a
# buffer. The chains keep their ports, and the leaves follow each other in bands of 20 um by the
# mean position of their flops.
set block [ord::get_db_block]
set chains 2

# chain ends
# A port buffer may stand between a scan port and its chain, so both ends are followed through
# buffers to the first SI and to the last QN; the walk back from a scan output stops at a net
# that has other sinks.
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next ""
        break
      }
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  lappend heads $net

  set load [$block findBTerm "scan_out\[$chain\]"]
  set net [$load getNet]
  while {1} {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr sinks
      }
    }
    # A buffer whose output also feeds logic stays where it is: the walk stops at a net with
    # more than one sink, and only the load reached so far is taken to the new chain's end.
    if {$sinks > 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  lappend tails $load
}

# flops by leaf
set band [expr {20 * [$block getDbUnitsPerMicron]}]
set leaves [dict create]
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
  }
  dict lappend leaves [[$inst findITerm CLK] getNet] $inst
}
set ranked {}
dict for {leaf members} $leaves {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set row [expr {int($y / [llength $members] / $band)}]
  set x [expr {$x / [llength $members]}]
  lappend ranked [list $row [expr {$row % 2 ? -$x : $x}] $members]
}
set ranked [lsort -integer -index 0 [lsort -real -index 1 $ranked]]

# Inside a leaf the flops go in bands of 5 um, in the direction of the leaf's own band.
set flops {}
set short_band [expr {5 * [$block getDbUnitsPerMicron]}]
foreach leaf $ranked {
  lassign $leaf row position members
  set ordered {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set line [expr {$y / $short_band}]
    set direction [expr {($row + $line) % 2 ? -1 : 1}]
    lappend ordered [list $line [expr {$direction * $x}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend flops [lindex $entry 2]
  }
}

# stitching
set length [expr {([llength $flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $heads $chain]
  foreach inst [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
}

# Buffers that placement repair put on the old shift nets now drive nothing.
set removed 0
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    lappend old_nets [$input getName]
  }
  incr removed
}
puts "scan: [llength $flops] flops restitched over [dict size $leaves] leaves, $removed shift buffers removed"
