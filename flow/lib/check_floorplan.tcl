# usage: openroad -exit -no_init check_floorplan.tcl
# env: SDMX_CHECK_BLOCK, SDMX_CHECK_STAGE (floorplan or placed), SDMX_CHECK_DATABASE (.odb),
#      SDMX_CHECK_CONFIG (the flow settings files), SDMX_CHECK_DAMAGE (optional)

set block_name $::env(SDMX_CHECK_BLOCK)
set failures 0
set checks 0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "pass  %-28s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-28s %s" $name $detail]
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_named {pattern} {
  foreach inst [macros] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

proc area_ratio {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  lassign [box_um [$block getCoreArea]] left bottom right top
  return [expr {100.0 * $used / (($right - $left) * ($top - $bottom))}]
}

# the edge of the die that a pin lies on
proc pin_edge {bterm} {
  lassign [box_um [[ord::get_db_block] getDieArea]] left bottom right top
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lassign [box_um $shape] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set distances [list [expr {$x - $left}] west [expr {$right - $x}] east \
        [expr {$y - $bottom}] south [expr {$top - $y}] north]
      set best {}
      foreach {distance edge} $distances {
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $edge $x $y]
        }
      }
      return [lrange $best 1 3]
    }
  }
  return {none 0 0}
}

proc pin_layers {} {
  set layers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {[lsearch $layers $layer] < 0} {
          lappend layers $layer
        }
      }
    }
  }
  return $layers
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# targets by block
set settings [dict create]
foreach config $::env(SDMX_CHECK_CONFIG) {
  foreach line [split [read [open $config]] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
}

if {$block_name eq "sdmx_slice"} {
  set aspect 1.5
  set orientations {
    u_n2h_buf.u_bank0.* MY  u_n2h_buf.u_bank1.* R0
    u_h2n_buf.u_bank0.* MY  u_h2n_buf.u_bank1.* R0
    u_tables.u_svid_map.* MY  u_tables.u_vport_map.* MY  u_tables.u_chan_table.* MY
  }
  set sides {
    upl_rx_* south  upl_tx_* south  host_rx_* north  host_tx_* north
    xs_* east  xd_* east  lk_* east  cfg_* east  clk east  rst_n east
  }
} elseif {$block_name eq "sdmx_lookup"} {
  set aspect 1.0
  set orientations {
    u_bank_w0.* MY  u_bank_w1.* R0  u_bank_w2.* MY  u_bank_w3.* R0
    u_bank_e1.* MY  u_bank_e0.* R0  u_bank_e3.* MY  u_bank_e2.* R0
  }
  set sides {
    lk0_* west  lk2_* west  lk1_* east  lk3_* east
    cfg_* south  ntc_* south  clk south  rst_n south
  }
} else {
  puts "FAIL  no targets for $block_name"
  exit 1
}

# floorplan database
if {$::env(SDMX_CHECK_STAGE) eq "floorplan"} {
  read_db $::env(SDMX_CHECK_DATABASE)
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] left bottom right top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set ratio [area_ratio]
  check utilization_floorplan [expr {$ratio >= 46.0 && $ratio <= 50.0}] \
    [format "%.1f%% of the core, target 48%%" $ratio]
  check aspect [expr {abs($width / $height - $aspect) <= 0.02 * $aspect}] \
    [format "%.1f x %.1f um, %.3f, target %.3f" $width $height [expr {$width / $height}] $aspect]
  puts "$checks checks, $failures failed"
  exit [expr {$failures > 0}]
}

# placed database
read_db $::env(SDMX_CHECK_DATABASE)
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] left bottom right top

if {[info exists ::env(SDMX_CHECK_DAMAGE)]} {
  # a deliberately bad floorplan: one macro turned, one pin moved to the opposite edge
  set victim [lindex [macros] 0]
  $victim setPlacementStatus PLACED
  $victim setOrient [expr {[$victim getOrient] eq "R0" ? "MY" : "R0"}]
  set pin [lindex [$block getBTerms] 0]
  foreach bpin [$pin getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      odb::dbBox_create $bpin $layer [$shape xMin] [expr {[[$block getDieArea] yMax] - 100}] \
        [$shape xMax] [[$block getDieArea] yMax]
      odb::dbBox_create $bpin $layer [expr {[[$block getDieArea] xMax] - 100}] [$shape yMin] \
        [[$block getDieArea] xMax] [$shape yMax]
      break
    }
  }
  puts "note  damaged: [$victim getName] turned, [$pin getName] given a second shape"
}

set ratio [area_ratio]
check utilization_placed [expr {$ratio <= 62.0}] [format "%.1f%% after repair, at most 62%%" $ratio]

# macros inside the core, orientation, keep-outs
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set bad_orient {}
foreach {pattern orient} $orientations {
  set inst [macro_named $pattern]
  if {$inst eq "" || [$inst getOrient] ne $orient} {
    lappend bad_orient "$pattern"
  }
}
check macro_orientation [expr {[llength $bad_orient] == 0}] \
  "[expr {[llength $orientations] / 2}] SRAMs by name; wrong or missing: $bad_orient"

# each lookup copy in its own half
if {$block_name eq "sdmx_lookup"} {
  set strays {}
  set middle [expr {($left + $right) / 2}]
  foreach inst [macros] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    if {([string match u_bank_w* [$inst getName]] && $centre > $middle) ||
        ([string match u_bank_e* [$inst getName]] && $centre < $middle)} {
      lappend strays [$inst getName]
    }
  }
  check copy_halves [expr {[llength $strays] == 0}] "copy W west, copy E east; astray: $strays"
}

set outside {}
set crowded {}
foreach inst [macros] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $left - 0.001 || $y0 < $bottom - 0.001 || $x1 > $right + 0.001 || $y1 > $top + 0.001} {
    lappend outside [$inst getName]
  }
  set dbu [$block getDbUnitsPerMicron]
  set macro_box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$macro_box xMin] - int($halo_x * $dbu) + 1}] \
    [expr {[$macro_box yMin] - int($halo_y * $dbu) + 1}] \
    [expr {[$macro_box xMax] + int($halo_x * $dbu) - 1}] \
    [expr {[$macro_box yMax] + int($halo_y * $dbu) - 1}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [$keepout xMin] && [$cell xMin] < [$keepout xMax] &&
        [$cell yMax] > [$keepout yMin] && [$cell yMin] < [$keepout yMax]} {
      lappend crowded "[$other getName] at [$inst getName]"
      break
    }
  }
}
check macros_in_core [expr {[llength $outside] == 0}] "[llength [macros]] macros; outside: $outside"
check keep_outs [expr {[llength $crowded] == 0}] \
  [format "halo %.2f x %.2f um; cells inside: %s" $halo_x $halo_y [lrange $crowded 0 2]]

# pin sides
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match VDD* $name] || [string match VSS* $name]} {
    continue
  }
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      incr pins
      set found [lindex [pin_edge $bterm] 0]
      foreach bpin [$bterm getBPins] {
        if {[llength [$bpin getBoxes]] > 1} {
          set found "several"
        }
      }
      if {$found ne $edge} {
        lappend misplaced "$name on $found"
      }
      break
    }
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] "$pins pins by interface; wrong: [lrange $misplaced 0 3]"

# routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set above {}
foreach layer [pin_layers] {
  if {[layer_number $layer] > [layer_number $max_layer]} {
    lappend above $layer
  }
}
check routing_layers [expr {$max_layer eq "M6" && [llength $above] == 0}] \
  "MAX_ROUTING_LAYER $max_layer, pin layers [lsort [pin_layers]]"

# scan chains
# Repair may put buffers on a chain, so a net is followed through the buffer trees that it drives.
proc buffered_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets] && $index < 64} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
    incr index
  }
  return $nets
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend flops [$inst getName]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check scan_replaced [expr {[llength $flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $flops] plain flops left"

set chained 0
set broken {}
for {set chain 0} {$chain < 2} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set visited [dict create]
  while {1} {
    set next ""
    foreach reached [buffered_nets $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $visited [$next getName]]} {
      lappend broken "chain $chain loops"
      break
    }
    dict set visited [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $chain open after [$next getName]"
      break
    }
  }
  set ends 0
  if {$net ne "NULL"} {
    foreach reached [buffered_nets $net] {
      foreach bterm [$reached getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ends 1
        }
      }
    }
  }
  if {!$ends} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
  set chained [expr {$chained + $length}]
}
check scan_chains [expr {[llength $broken] == 0 && $chained == $scan_flops}] \
  "2 chains, $chained of $scan_flops scan flops stitched; $broken"

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
