set block [ord::get_db_block]
lassign [core_box] left bottom right top
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set gap [expr {$::env(SDMX_GAP) - 0.05}]

# partitions
# Slice 0 stands south-west as drawn, and the others are mirrored so that every slice's
# crossbar pins face the centre column and its lookup pins face the lookup partition.
set slice0 [find_macro u_slice0]
lassign [macro_size $slice0] slice_width slice_height
lassign [macro_size [find_macro u_lookup]] lookup_width lookup_height
set east [expr {$width - $gap - $slice_width}]
set north [expr {$height - $gap - $slice_height}]
place_sram $slice0 $gap $gap R0
place_sram [find_macro u_slice1] $east $gap MY
place_sram [find_macro u_slice2] $gap $north MX
place_sram [find_macro u_slice3] $east $north R180
place_sram [find_macro u_lookup] [expr {($width - $lookup_width) / 2}] [expr {($height - $lookup_height) / 2}] R0

# gaps
# place_macro may move a partition by part of a track, so every gap is measured again.
proc box {name} {
  set bbox [[[ord::get_db_block] findInst $name] getBBox]
  return [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
}
lassign [box u_slice0] s0_x0 s0_y0 s0_x1 s0_y1
lassign [box u_slice1] s1_x0 s1_y0 s1_x1 s1_y1
lassign [box u_slice2] s2_x0 s2_y0 s2_x1 s2_y1
lassign [box u_slice3] s3_x0 s3_y0 s3_x1 s3_y1
lassign [box u_lookup] lk_x0 lk_y0 lk_x1 lk_y1
set gaps [list \
  west $s0_x0 $s2_x0 south $s0_y0 $s1_y0 north [expr {$height - $s2_y1}] [expr {$height - $s3_y1}] \
  east [expr {$width - $s1_x1}] [expr {$width - $s3_x1}] \
  middle [expr {$s2_y0 - $s0_y1}] [expr {$s3_y0 - $s1_y1}] \
  lookup [expr {$lk_x0 - $s0_x1}] [expr {$s1_x0 - $lk_x1}]]
foreach {side first second} $gaps {
  puts [format "gap %-6s %6.3f %6.3f um" $side $first $second]
  if {max($first, $second) > $::env(SDMX_GAP) + 0.0005} {
    utl::error FLW 921 "the $side gap is wider than $::env(SDMX_GAP) um"
  }
}

# scan flops
source $::env(SDMX_FLOW)/lib/scan.tcl

# The scan pipeline carries the partitions' chains to and from the ports, so its flops go back
# to plain flops, which join no chain.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_scan_pipe.* $name]} {
    continue
  }
  regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr restored
}
if {$restored != 20} {
  utl::error FLW 922 "$restored scan pipeline flops found, 20 expected"
}

# top pins facing partition pins
# A top port goes on the die edge at the track of the slice pin that it feeds, so that the wire
# runs straight north or south. Where two slices of a column use the same tracks, the second
# port moves by three M5 tracks, half the pitch of the slice pins.
proc place_facing_pins {edge slice prefix shift} {
  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set die [$block getDieArea]
  set length 0.192
  set instance [$block findInst u_slice$slice]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "${prefix}${slice}_*" $name]} {
      continue
    }
    regsub "^${prefix}${slice}_" $name "${prefix}_" pin_name
    set iterm [$instance findITerm $pin_name]
    if {$iterm eq "NULL"} {
      continue
    }
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 + $shift * $track_pitch}]
    if {$edge eq "south"} {
      set y [expr {[microns [$die yMin]] + $length / 2}]
    } else {
      set y [expr {[microns [$die yMax]] - $length / 2}]
    }
    place_pin -pin_name $name -layer M5 -location [list [microns $x] $y] -pin_size [list 0.024 $length] \
      -force_to_die_boundary
    incr count
  }
  puts [format "%-5s %4d pins facing u_slice%d" $edge $count $slice]
}

place_facing_pins south 0 upl 0
place_facing_pins south 1 upl 0
place_facing_pins south 2 upl 3
place_facing_pins south 3 upl 3
place_facing_pins north 2 host 0
place_facing_pins north 3 host 0
place_facing_pins north 0 host 3
place_facing_pins north 1 host 3

# other pins
# Host credits go to their lane's output logic, lanes 0 and 1 below region A and lanes 2 and 3
# above region B. The register port enters region A along the south strip, and clocks, resets
# and test take the middle channel, where the clock trunk starts.
place_edge_pins south [expr {$lk_x0 + 10}] [expr {$lk_x1 - 10}] {host0_crd_* host1_crd_*}
place_edge_pins north [expr {$lk_x0 + 10}] [expr {$lk_x1 - 10}] {host2_crd_* host3_crd_*}
place_edge_pins west $bottom [expr {$s0_y0 - 1}] {reg_*}
place_edge_pins west $s0_y1 $s2_y0 {clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en scan_in* scan_out*}

# regions
# Region A lies below the lookup partition and region B above it, each as wide as the gap
# between the slices and reaching the core edge.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set region_boxes [dict create \
  A [list [expr {$s0_x1 + $halo_x}] $bottom [expr {$s1_x0 - $halo_x}] [expr {$lk_y0 - $halo_y}]] \
  B [list [expr {$s0_x1 + $halo_x}] [expr {$lk_y1 + $halo_y}] [expr {$s1_x0 - $halo_x}] $top]]

# facing pins
# Each slice's lookup pins must meet the lookup's pins of its requester at the same height,
# and its crossbar, configuration and test pins must face a region, not the channel beside
# the lookup (design review P8).
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set lookup [$block findInst u_lookup]
set worst_offset 0.0
set outside {}
foreach slice {0 1 2 3} {
  foreach iterm [[$block findInst u_slice$slice] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match V* $name]} {
      continue
    }
    lassign [pin_centre $iterm] x y
    if {[string match lk_* $name]} {
      regsub {^lk_} $name lk${slice}_ lookup_name
      lassign [pin_centre [$lookup findITerm $lookup_name]] lookup_x lookup_y
      set worst_offset [expr {max($worst_offset, abs($y - $lookup_y))}]
    } elseif {[regexp {^(xs|xd|cfg|scan|test|rst|clk|init|slice_id)} $name] && $y > $lk_y0 && $y < $lk_y1} {
      lappend outside "u_slice$slice/$name"
    }
  }
}
puts [format "facing pins: lookup pins at most %.3f um apart, %d other pins beside the lookup" \
  $worst_offset [llength $outside]]
if {$worst_offset > 0.2 || [llength $outside]} {
  utl::error FLW 923 "the partitions' pin plans do not face each other: [lrange $outside 0 3]"
}

# Flops keep their unit's name, so they are assigned by name. The outputs of lanes and uplinks
# 0 and 1, the register block, the notice FIFO and the resets go to region A, those of 2 and 3
# to region B. Region B has its own core reset flop, and slices 2 and 3 their own reset there.
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_xbar\.u_out[2367]\.} $name] || [regexp {^u_reset\.(core_rst_q\[1\]|partition_rst_n\[[23]\])} $name]} {
    dict set members $inst B
  } elseif {[regexp {^u_xbar\.u_out[0145]\.} $name] || [regexp {^u_(regs|core_regs|notice_fifo|reset)\.} $name]} {
    dict set members $inst A
  }
}
set named [dict size $members]

# scan pipeline
# The scan pipeline's flops stand between a partition's scan pin and a port on the west edge.
# Fenced in region A, chains 8 and 9 ran from there over the lookup to a port buffer in region B
# and on to the west edge, 816 ps against 470 at placement. Left out of the regions, they were
# placed over the lookup and moved to its edges. These flops, and the gates that touch nothing
# else, go to region P at the west end of the middle channel, beside the scan ports, and the
# partitions' scan pins have a whole cycle to reach them.
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match u_scan_pipe.* [$inst getName]]} {
    dict set free $inst 1
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $free $inst] || [dict exists $members $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set alone 1
    set touches 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
          continue
        }
        if {[dict exists $free $neighbour]} {
          set touches 1
        } else {
          set alone 0
        }
      }
    }
    if {$alone && $touches} {
      dict set free $inst 1
      set grown 1
    }
  }
}

# Gates lost their names in flat synthesis. A gate joins the region that most of its loads
# are in, which pulls each output's mux and arbiter logic back from its flops, until no gate
# changes. A gate whose loads are not placed yet then follows all of its neighbours, and what
# is left goes to region A.
proc region_votes {inst members loads_only} {
  set votes [dict create A 0 B 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    if {$loads_only && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $members $neighbour]} {
        dict incr votes [dict get $members $neighbour]
      }
    }
  }
  return $votes
}

set passes 0
foreach loads_only {1 0} {
  while {$passes < 100} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $members $inst] || [dict exists $free $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      set votes [region_votes $inst $members $loads_only]
      if {[dict get $votes A] > [dict get $votes B]} {
        dict set members $inst A
        incr changed
      } elseif {[dict get $votes B] > [dict get $votes A]} {
        dict set members $inst B
        incr changed
      }
    }
    incr passes
    if {$changed == 0} {
      break
    }
  }
}
set left 0
foreach inst [$block getInsts] {
  if {![dict exists $members $inst] && ![dict exists $free $inst] && ![[$inst getMaster] isBlock]} {
    dict set members $inst A
    incr left
  }
}

dict set region_boxes P [list [lindex [core_box] 0] [expr {$s0_y1 + $halo_y}] [expr {$s0_x0 + 40}] [expr {$s2_y0 - $halo_y}]]
dict for {inst member} $free {
  dict set members $inst P
}

set dbu [$block getDbUnitsPerMicron]
dict for {name corners} $region_boxes {
  lassign $corners x0 y0 x1 y1
  set region [odb::dbRegion_create $block region_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region group_$name]
  set count 0
  dict for {inst member} $members {
    if {$member eq $name} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "region %s %.1f %.1f %.1f %.1f um: %d cells" $name $x0 $y0 $x1 $y1 $count]
}
puts "regions: $named cells by name, $left left over, the rest by neighbours in $passes passes, [dict size $free] in region P"
