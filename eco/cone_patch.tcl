# Nets of the old cones are never taken by name, even where the base netlist has the same
# function: in slice-eco-tpid-1 to -3 that left cfg_rdata[0] wrong, for a cause not found.

proc cone_patch_plain {name} {
  string map {\\ {}} $name
}

proc cone_patch_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

proc cone_patch_read {file} {
  set patch [dict create sinks {} registers {} removed {} leaves {} gates {}]
  set in [open $file]
  while {[gets $in line] >= 0} {
    set kind [lindex $line 0]
    switch $kind {
      sink_pin - sink_port {
        dict lappend patch sinks $line
      }
      register {
        dict lappend patch registers [lrange $line 1 end]
      }
      removed {
        dict lappend patch removed [lindex $line 1]
      }
      leaf {
        dict set patch leaves [lindex $line 1] [lrange $line 2 end]
      }
      gate {
        dict set patch gates [lindex $line 1] [lrange $line 2 end]
      }
    }
  }
  close $in
  return $patch
}

# name lookup without escapes
proc cone_patch_index {block} {
  set ::cone_insts [dict create]
  foreach inst [$block getInsts] {
    dict set ::cone_insts [cone_patch_plain [$inst getName]] $inst
  }
  set ::cone_ports [dict create]
  foreach bterm [$block getBTerms] {
    dict set ::cone_ports [cone_patch_plain [$bterm getName]] $bterm
  }
  set ::cone_resolved [dict create]
  set ::cone_new {}
  set ::cone_count 0
  set ::cone_pool [dict create]
  set ::cone_reused 0
  set ::cone_reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set ::cone_anchor {0 0}
}

proc cone_patch_inst {name} {
  if {![dict exists $::cone_insts $name]} {
    error "no cell $name in the database"
  }
  dict get $::cone_insts $name
}

# The database names pins of a bus with escaped brackets.
proc cone_patch_escape {name} {
  string map {[ \\[ ] \\]} $name
}

proc cone_patch_new_net {label} {
  set block [ord::get_db_block]
  odb::dbNet_create $block "${::cone_prefix}_net_${label}"
}

proc cone_patch_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [cone_patch_new_net [incr ::cone_count]]
    $iterm connect $net
  }
  return $net
}

# database net of a net of the revision's netlist
proc cone_patch_net {patch name} {
  if {[dict exists $::cone_resolved $name]} {
    return [dict get $::cone_resolved $name]
  }
  if {[dict exists $patch leaves $name]} {
    set leaf [dict get $patch leaves $name]
    switch [lindex $leaf 0] {
      reg - partition {
        set net [cone_patch_pin_net [cone_patch_inst [lindex $leaf 1]] [cone_patch_escape [lindex $leaf 2]]]
      }
      port {
        set net [[dict get $::cone_ports [lindex $leaf 1]] getNet]
      }
      default {
        error "cone input $name is [lindex $leaf 0]: not handled"
      }
    }
  } else {
    lassign [dict get $patch gates $name] master output inputs
    if {[string match BUF* $master]} {
      # Synthesis buffered the net for fanout that the patch does not have.
      set net [cone_patch_net $patch [lindex $inputs 0 1]]
    } else {
      set cell [cone_patch_pool_take [cone_patch_footprint $master]]
      if {$cell eq "NULL"} {
        set block [ord::get_db_block]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${::cone_prefix}_[incr ::cone_count]"]
        lappend ::cone_new $cell
      }
      set net [cone_patch_new_net [incr ::cone_count]]
      [$cell findITerm $output] connect $net
      foreach input $inputs {
        lassign $input pin source
        [$cell findITerm $pin] connect [cone_patch_net $patch $source]
      }
    }
  }
  dict set ::cone_resolved $name $net
  return $net
}

# The driver of a pin is followed back through buffers that drive nothing else, so that hold
# buffers in front of a register stay in place and only their input is moved.
proc cone_patch_input_pin {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return $iterm
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      return $iterm
    }
    set iterm [$driver findITerm A]
  }
}

proc cone_patch_sinks {patch} {
  set moves {}
  set old_nets {}
  foreach sink [dict get $patch sinks] {
    if {[lindex $sink 0] eq "sink_pin"} {
      lassign $sink - name pin source
      set inst [cone_patch_inst $name]
      set iterm [$inst findITerm [cone_patch_escape $pin]]
    } else {
      lassign $sink - name source
      set bterm [dict get $::cone_ports $name]
      set iterm NULL
      foreach other [[$bterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set iterm [[$other getInst] findITerm A]
        }
      }
    }
    if {$iterm eq "NULL"} {
      error "changed pin $sink has no pin in the database"
    }
    set iterm [cone_patch_input_pin $iterm]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    lappend moves [list $iterm $source]
  }

  cone_patch_pool_fill $old_nets
  foreach move $moves {
    lassign $move iterm source
    set ::cone_anchor [[$iterm getInst] getLocation]
    $iterm connect [cone_patch_net $patch $source]
  }
  return $old_nets
}

proc cone_patch_sweepable {inst} {
  set master [[$inst getMaster] getName]
  expr {![$inst isDoNotTouch] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
    && ![regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $master]}
}

# Old cone gates whose every load is another such gate, once the changed pins are disconnected.
proc cone_patch_pool_fill {nets} {
  set block [ord::get_db_block]
  set dead [dict create]
  set names {}
  foreach net $nets {
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [dict exists $dead [$driver getName]] || ![cone_patch_sweepable $driver]} {
      continue
    }
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$other getName]
        continue
      }
      if {[llength [$other getBTerms]] > 0} {
        set live 1
      }
      foreach load [$other getITerms] {
        if {![$load isOutputSignal] && ![dict exists $dead [[$load getInst] getName]]} {
          set live 1
        }
      }
    }
    if {!$live} {
      dict set dead [$driver getName] $driver
      lappend names {*}$inputs
    }
  }
  dict for {name inst} $dead {
    dict lappend ::cone_pool [cone_patch_footprint [[$inst getMaster] getName]] $inst
  }
  puts "eco: [dict size $dead] old cone gates left without load"
}

proc cone_patch_pool_take {footprint} {
  if {![dict exists $::cone_pool $footprint] || [llength [dict get $::cone_pool $footprint]] == 0} {
    return NULL
  }
  lassign $::cone_anchor x y
  set cells [dict get $::cone_pool $footprint]
  set best 0
  set best_distance -1
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [[lindex $cells $index] getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  # An old gate far from the changed pin would stretch the new cone across the block
  # (slice-eco-tpid-4 took a TPID compare gate for the configuration read mux, -150.5 ps).
  if {$best_distance > $::cone_reach} {
    return NULL
  }
  set cell [lindex $cells $best]
  dict set ::cone_pool $footprint [lreplace $cells $best $best]
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
    }
  }
  incr ::cone_reused
  return $cell
}

# Old gates that no new gate took are removed with the nets left empty.
proc cone_patch_clear {} {
  set block [ord::get_db_block]
  set nets {}
  set removed 0
  dict for {footprint cells} $::cone_pool {
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets [$net getName]
        }
      }
      odb::dbInst_destroy $cell
      incr removed
    }
  }
  set ::cone_pool [dict create]
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Gates left without a load are removed, back to the registers. Spares, fixed cells and
# sequential cells stay.
proc cone_patch_sweep {nets} {
  set block [ord::get_db_block]
  set names {}
  foreach net $nets {
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  set removed 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[$driver isDoNotTouch] || [$driver getPlacementStatus] in {FIRM LOCKED COVER}
          || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $master]} {
        continue
      }
      set busy 0
      set inputs {}
      foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} {
          continue
        }
        if {[$iterm isInputSignal]} {
          lappend inputs [$other getName]
        } elseif {$other ne $net} {
          foreach load [$other getITerms] {
            if {![$load isOutputSignal]} {
              set busy 1
            }
          }
        }
      }
      if {$busy} {
        continue
      }
      puts "  removed [$driver getName] $master"
      odb::dbInst_destroy $driver
      lappend names {*}$inputs
      incr removed
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Each new gate is put at the mean of the cells on its nets, new ones included, a few times over,
# so that a chain of new gates spreads between its ends.
proc cone_patch_place {anchor} {
  lassign $anchor x y
  foreach cell $::cone_new {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set new [dict create]
  foreach cell $::cone_new {
    dict set new $cell 1
  }
  for {set round 0} {$round < 8} {incr round} {
    foreach cell $::cone_new {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst ne $cell && ($round > 0 || ![dict exists $new $inst])} {
            lassign [$inst getLocation] other_x other_y
            set sum_x [expr {$sum_x + $other_x}]
            set sum_y [expr {$sum_y + $other_y}]
            incr count
          }
        }
      }
      if {$count > 0} {
        $cell setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      }
    }
  }
}

# A new gate whose footprint a free spare has within reach is moved onto the spare, which then
# takes the gate's flavour. The spare's tied inputs are freed first.
proc cone_patch_spares {reach} {
  set block [ord::get_db_block]
  set free {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
      lappend free $inst
    }
  }
  set used 0
  set kept {}
  foreach cell $::cone_new {
    set footprint [cone_patch_footprint [[$cell getMaster] getName]]
    lassign [$cell getLocation] x y
    set best NULL
    set best_distance $reach
    foreach spare $free {
      if {[cone_patch_footprint [[$spare getMaster] getName]] ne $footprint} {
        continue
      }
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      lappend kept $cell
      continue
    }
    set index [lsearch -exact $free $best]
    set free [lreplace $free $index $index]
    $best setDoNotTouch 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      set spare_iterm [$best findITerm $pin]
      if {[$spare_iterm getNet] ne "NULL"} {
        $spare_iterm disconnect
      }
      $spare_iterm connect $net
    }
    $best swapMaster [$cell getMaster]
    puts "spare [$best getName] takes [$cell getName] ([[$cell getMaster] getName])"
    odb::dbInst_destroy $cell
    incr used
  }
  set ::cone_new $kept
  return $used
}
