# The top's own scan flops form chain 10, on clk_core, and chain 11, on clk_reg, so that no chain
# crosses between the clocks and each scan port is timed against its chain's clock. Within a
# chain the flops are taken in horizontal bands of 10 um, alternately west to east and east to
# west. Each QN drives the next SI, so a chain inverts at every stage.
# Chain 10 spans both regions and its ports sit at the west end of the middle channel. It starts
# in region A's top band at the west end and works down, then goes on in region B from its top
# band down, so that its last flop lies at region B's west end next to the lookup. Taken from
# the south edge up, its first flop was 420 um from scan_in[10] (-115 ps at the clock stage).
set block [ord::get_db_block]
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set register_clock [[$block findBTerm clk_reg] getNet]
set lookup [[$block findInst u_lookup] getBBox]
set middle [expr {([$lookup yMin] + [$lookup yMax]) / 2}]
set last_band [expr {[[$block getDieArea] yMax] / $band}]
set flops [dict create 10 {} 11 {}]
set core_bands [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {[[$inst findITerm CLK] getNet] eq $register_clock} {
      dict lappend flops 11 [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    } elseif {$y < $middle} {
      dict lappend core_bands [expr {$last_band - $row}] [list $x $inst]
    } else {
      dict lappend core_bands [expr {2 * $last_band + 1 - $row}] [list $x $inst]
    }
  }
}

# Region A's bands run west to east first, and region B's last band east to west.
set ranks [lsort -integer [dict keys $core_bands]]
set index 0
foreach rank $ranks {
  if {$rank <= $last_band} {
    set westward [expr {$index % 2}]
  } else {
    set westward [expr {([llength $ranks] - 1 - $index) % 2 == 0}]
  }
  foreach flop [dict get $core_bands $rank] {
    lassign $flop x inst
    dict lappend flops 10 [list $rank [expr {$westward ? -$x : $x}] $inst]
  }
  incr index
}

# A chain must not end on the first stage of a synchronizer, whose output would then reach the
# scan port too. The last flop that is no such stage moves to the end; the synchronizers of
# clk_reg's chain lie side by side, so the one before the end can be a first stage as well.
foreach chain {10 11} {
  set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $chain]]]
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync.stage1* [[lindex $members $index 2] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 924 "chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }

  # The RTL ties scan_out low, through a port buffer or not. The last QN takes the tie's place.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set tie_net $port_net
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
    }
  }
  if {$tie_net eq $port_net} {
    $scan_out disconnect
    $scan_out connect $previous
  }
  set tie_iterms [$tie_net getITerms]
  if {[llength $tie_iterms] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex $tie_iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $chain has [llength $members] flops"
}

# The placer's repair buffers come without supply connections.
global_connect
