source $::env(SDMX_ROOT)/eco/cone_patch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::cone_prefix eco_priority
cone_patch_index $block

# The patch is written where the RTL changed, from register names alone. Every other gate and net
# is found by tracing from the registers and comparing functions, since their names change with
# each synthesis run.
set uplink_first_below 16
if {[info exists ::env(SDMX_ECO_DAMAGE)] && $::env(SDMX_ECO_DAMAGE)} {
  # a deliberately wrong threshold, which the equivalence check must reject
  set uplink_first_below 8
}
set threshold_bit [expr {round(log($uplink_first_below) / log(2))}]
if {(1 << $threshold_bit) != $uplink_first_below} {
  error "the credit threshold $uplink_first_below is no power of two"
}

# registers by name, without the synthesis suffix
set ::priority_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    regsub {\$.*$} [cone_patch_plain [$inst getName]] {} name
    dict set ::priority_registers $name $inst
  }
}

proc priority_register {arbiter names} {
  foreach name $names {
    if {[dict exists $::priority_registers $arbiter.$name]} {
      return [dict get $::priority_registers $arbiter.$name]
    }
  }
  error "no register [lindex $names 0] in $arbiter"
}

proc priority_state {arbiter names} {
  set inst [priority_register $arbiter $names]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "register [$inst getName] has no inverted output"
  }
  $iterm getNet
}

proc priority_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc priority_logic {inst} {
  expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}
}

proc priority_function {master pin} {
  set key $master/$pin
  if {![dict exists $::priority_functions $key]} {
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL"} {
      error "no Liberty cell $master"
    }
    set text [string map {! ~ * & + |} [[$cell find_liberty_port $pin] function]]
    regsub -all {[A-Za-z_]\w*} $text {$value(&)} text
    dict set ::priority_functions $key $text
  }
  dict get $::priority_functions $key
}

proc priority_evaluate {text values} {
  array set value $values
  expr $text
}

# Truth table of a net over the leaves in ::priority_words, or {} if the net depends on anything
# else within the depth.
proc priority_word {net depth} {
  if {[dict exists $::priority_words $net]} {
    return [dict get $::priority_words $net]
  }
  set driver [priority_driver $net]
  set word {}
  if {$depth > 0 && $driver ne "NULL" && [priority_logic [$driver getInst]]} {
    set inst [$driver getInst]
    set values {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      set input [priority_word [$iterm getNet] [expr {$depth - 1}]]
      if {$input eq ""} {
        set values {}
        break
      }
      lappend values [[$iterm getMTerm] getName] $input
    }
    if {[llength $values] > 0} {
      set text [priority_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
      set word [expr {[priority_evaluate $text $values] & $::priority_mask}]
    }
  }
  # A net given up for depth is not found again by a shorter path, which costs a few built
  # gates at worst.
  dict set ::priority_words $net $word
  return $word
}

# A load that only passes the register on to the next scan flop keeps the register itself.
proc priority_scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {![regexp {^(BUF|HB)} $master]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {![priority_scan_only $load]} {
      return 0
    }
    incr loads
  }
  expr {$loads > 0}
}

proc priority_gate {cell pins} {
  set block [ord::get_db_block]
  if {![string match *_ASAP7_75t_* $cell]} {
    append cell _ASAP7_75t_R
  }
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master "${::cone_prefix}_[incr ::cone_count]"]
  lappend ::cone_new $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set net [cone_patch_new_net [incr ::cone_count]]
  [$inst findITerm Y] connect $net
  return $net
}

proc priority_positive {literal} {
  lassign $literal net positive
  if {$positive} {
    return $net
  }
  priority_gate INVx1 [list A $net]
}

proc priority_wide {cell nets} {
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  set pins {}
  foreach net $nets name {A B C D E} {
    if {$net ne ""} {
      lappend pins $name $net
    }
  }
  priority_gate $cell[llength $nets]x2 $pins
}

# OR of literals: inverted ones through NAND gates of up to three inputs
proc priority_or {literals} {
  set positive {}
  set negative {}
  foreach literal $literals {
    lassign $literal net sense
    if {$sense} {
      lappend positive $net
    } else {
      lappend negative $net
    }
  }
  while {[llength $negative] > 0} {
    set group [lrange $negative 0 2]
    set negative [lrange $negative 3 end]
    if {[llength $group] == 1} {
      lappend positive [priority_gate INVx1 [list A [lindex $group 0]]]
    } else {
      set pins {}
      foreach net $group name {A B C} {
        if {$net ne ""} {
          lappend pins $name $net
        }
      }
      lappend positive [priority_gate NAND[llength $group]x1 $pins]
    }
  }
  priority_wide OR $positive
}

# eligible from its registers' inverted outputs, for a synthesis that has no such net
proc priority_eligible_build {state} {
  dict with state {
    set leaving [priority_gate NOR2x1 [list A $others B $last_soon]]
    set clear [priority_gate AO21x1 [list A1 $others A2 $drop B $leaving]]
    set blocked [priority_gate NAND3x1 [list A $drop_d1 B $drop_d2 C $clear]]
    priority_gate NOR2x1 [list A $request B $blocked]
  }
}

# registers whose D input a net reaches through logic
proc priority_reach {net depth} {
  if {[dict exists $::priority_reached $net]} {
    return [dict get $::priority_reached $net]
  }
  set found [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set found [$inst getName] 1
      }
    } elseif {[priority_logic $inst]} {
      if {$depth == 0} {
        dict set found "beyond the search" 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [dict merge $found [priority_reach [$output getNet] [expr {$depth - 1}]]]
        }
      }
    }
  }
  dict set ::priority_reached $net $found
  return $found
}

# hold: the load reaches the register alone, select: not the register, both: the register and others
proc priority_holding {iterm flop} {
  set ::priority_reached [dict create]
  set reached [dict create]
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set reached [dict merge $reached [priority_reach [$output getNet] 16]]
    }
  }
  if {![dict exists $reached [$flop getName]]} {
    return select
  }
  if {[dict size $reached] == 1} {
    return hold
  }
  return both
}

# truth tables of six leaves
set ::priority_mask [expr {(1 << 64) - 1}]
set columns {}
for {set index 0} {$index < 6} {incr index} {
  set word 0
  for {set row 0} {$row < 64} {incr row} {
    if {($row >> $index) & 1} {
      set word [expr {$word | (1 << $row)}]
    }
  }
  lappend columns $word
}
set ::priority_functions [dict create]

# host-lane arbiters
set arbiters {}
dict for {name inst} $::priority_registers {
  if {[regexp {^(u_xbar\.u_out\d+\.u_arbiter)\.g_host\.credit_in_q$} $name -> arbiter]} {
    lappend arbiters $arbiter
  }
}
set arbiters [lsort $arbiters]
if {[llength $arbiters] != 4} {
  error "found [llength $arbiters] host-lane arbiters: $arbiters"
}

set uplinks {0 1 2 3}
set hairpins {4 5 6 7}
foreach arbiter $arbiters {
  set first [llength $::cone_new]

  # eligible of each source
  # The source's six registers are the only leaves, so a net matches eligible exactly or not
  # at all. The search runs ahead of any edit.
  set eligible [dict create]
  set states [dict create]
  foreach source [concat $uplinks $hairpins] {
    set state [dict create]
    foreach {key names} {
      request {request_q} drop {drop_q} others {others_q} last_soon {last_soon_q}
      drop_d1 {g_host.drop_d1_q} drop_d2 {g_host.drop_d2_q}
    } {
      dict set state $key [priority_state $arbiter [lmap name $names {string cat $name "\[$source\]"}]]
    }
    dict set states $source $state
    set ::priority_words [dict create]
    set index 0
    foreach key {request drop others last_soon drop_d1 drop_d2} {
      dict set ::priority_words [dict get $state $key] [lindex $columns $index]
      set $key [expr {[lindex $columns $index] ^ $::priority_mask}]
      incr index
    }
    set target [expr {$request & ~(($drop & ~$others) | $drop_d1 | $drop_d2) & ~($others & ~$last_soon) & $::priority_mask}]

    set found {}
    set front [list [dict get $state request]]
    set seen [dict create]
    for {set depth 0} {$depth < 6 && [llength $found] == 0} {incr depth} {
      set next {}
      foreach net $front {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[$load isOutputSignal] || ![priority_logic $inst] || [dict exists $seen $inst]} {
            continue
          }
          dict set seen $inst 1
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              set output [$iterm getNet]
              set word [priority_word $output 12]
              if {$word eq $target} {
                lappend found [list $output 1]
              } elseif {$word ne "" && $word == ($target ^ $::priority_mask)} {
                lappend found [list $output 0]
              }
              lappend next $output
            }
          }
        }
      }
      set front $next
    }
    if {[llength $found] > 0} {
      set found [lsort -integer -decreasing -index 1 $found]
      dict set eligible $source [lindex $found 0]
      puts "eco: $arbiter eligible\[$source\] is [expr {[lindex $found 0 1] ? {} : {~}}][[lindex $found 0 0] getName]"
    } else {
      puts "eco: $arbiter eligible\[$source\] not found, built from its registers"
    }
  }

  # uplink_first
  # The credit compare and the uplink OR are kept apart, in the polarity that the eligible nets
  # give, so that each mask below is a single gate.
  set literals {}
  foreach source $uplinks {
    if {![dict exists $eligible $source]} {
      dict set eligible $source [list [priority_eligible_build [dict get $states $source]] 1]
    }
    lappend literals [dict get $eligible $source]
  }
  set low {}
  for {set bit $threshold_bit} {$bit < 7} {incr bit} {
    lappend low [priority_state $arbiter [list "frame_credits\[$bit\]" "g_host.credits_q\[$bit\]"]]
  }
  set negative {}
  set positive {}
  foreach literal $literals {
    lassign $literal net sense
    if {$sense} {
      lappend positive $net
    } else {
      lappend negative $net
    }
  }
  if {[llength $negative] == 0} {
    set waiting_sense 1
    set uplink_waiting [priority_wide OR $positive]
    set credits_low [priority_wide AND $low]
    set uplink_first [priority_gate AND2x2 [list A $credits_low B $uplink_waiting]]
  } else {
    set waiting_sense 0
    while {[llength $positive] > 0} {
      set group [lrange $positive 0 2]
      set positive [lrange $positive 3 end]
      if {[llength $group] == 1} {
        lappend negative [priority_gate INVx1 [list A [lindex $group 0]]]
      } else {
        lappend negative [priority_gate NOR[llength $group]x1 [concat {*}[lmap net $group name [lrange {A B C} 0 [llength $group]-1] {list $name $net}]]]
      }
    }
    set uplink_waiting [priority_wide AND $negative]
    set credits_high [priority_or [lmap net $low {list $net 0}]]
    set uplink_first [priority_gate NOR2x1 [list A $credits_high B $uplink_waiting]]
  }

  # contenders
  # The hairpin bits of after_q are masked in place of the hairpin requests. With an eligible
  # uplink source and no uplink candidate, the select then falls back to every eligible source,
  # of which an uplink source has the lowest index, so the pick is that of the masked requests.
  # The mask meets the select beside the eligible terms instead of ahead of them.
  # Gates that reach no register but the flop itself hold its value and keep the flop. An
  # inverter or buffer that also serves the select is split in two.
  foreach source $hairpins {
    set flop [priority_register $arbiter [list "after_q\[$source\]"]]
    set state [priority_state $arbiter [list "after_q\[$source\]"]]
    set masked {}
    set value ""
    foreach iterm [$state getITerms] {
      if {[$iterm isOutputSignal] || [priority_scan_only $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [priority_holding $iterm $flop]
      if {$kind ne "select" && [regexp {^INV} [[$inst getMaster] getName]]} {
        set value [[$inst findITerm Y] getNet]
      }
      if {$kind eq "select"} {
        lappend masked $iterm 0
      } elseif {$kind eq "both"} {
        if {![regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
          error "[$inst getName] holds after_q\[$source\] of $arbiter and serves the select"
        }
        set inverted [regexp {^INV} [[$inst getMaster] getName]]
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {![$load isOutputSignal] && ![priority_scan_only $load]
              && [priority_holding $load $flop] ne "hold"} {
            lappend masked $load $inverted
          }
        }
      }
    }
    if {[llength $masked] == 0} {
      error "after_q\[$source\] of $arbiter reaches no select"
    }
    if {!$waiting_sense && $value eq ""} {
      set value [priority_gate INVx1 [list A $state]]
    }
    set nets [dict create]
    foreach {iterm inverted} $masked {
      if {![dict exists $nets $inverted]} {
        if {$waiting_sense} {
          set cell [expr {$inverted ? "AOI21x1" : "AO21x2"}]
          set pins [list A1 $credits_low A2 $uplink_waiting B $state]
        } else {
          set cell [expr {$inverted ? "OA21x2" : "OAI21x1"}]
          set pins [list A1 $credits_high A2 $uplink_waiting B $value]
        }
        dict set nets $inverted [priority_gate $cell $pins]
      }
      $iterm disconnect
      $iterm connect [dict get $nets $inverted]
    }
  }

  # hairpin_lost
  # A grant of the cycle implies decide and has_credit, and the grant flops' inputs carry the
  # reset as well.
  set grants {}
  foreach source $uplinks {
    set flop [priority_register $arbiter [list "grant_q\[$source\]"]]
    lappend grants [[$flop findITerm D] getNet]
  }
  set granted [priority_gate NAND2x2 [list \
    A [priority_gate NOR2x1 [list A [lindex $grants 0] B [lindex $grants 1]]] \
    B [priority_gate NOR2x1 [list A [lindex $grants 2] B [lindex $grants 3]]]]]
  foreach source $hairpins {
    if {[dict exists $eligible $source]} {
      set free [priority_positive [dict get $eligible $source]]
    } else {
      set free [priority_eligible_build [dict get $states $source]]
    }
    set flop [priority_register $arbiter [list "drop_q\[$source\]"]]
    set iterm [cone_patch_input_pin [$flop findITerm D]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [priority_gate AO31x2 [list A1 $free A2 $uplink_first A3 $granted B $old]]
  }
  puts "eco: $arbiter [expr {[llength $::cone_new] - $first}] cells"
}

# placement in the arbiters' regions
# Cells outside a fence may not stand in it, so each new gate joins the group of the first
# grouped cell on its nets.
set box [$block getCoreArea]
cone_patch_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
foreach cell $::cone_new {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$cell getGroup] ne "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL" && [$cell getGroup] eq "NULL"} {
        $group addInst $cell
      }
    }
  }
}
set spares [cone_patch_spares [expr {20 * $dbu}]]
global_connect

set added [llength $::cone_new]
puts "eco: [llength $arbiters] host-lane arbiters, credits below $uplink_first_below, $added cells added, $spares spares used"
foreach cell $::cone_new {
  puts "  [$cell getName] [[$cell getMaster] getName] [lmap value [$cell getLocation] {expr {$value / double($dbu)}}]"
}
if {$added + $spares > 250} {
  error "the change adds or uses [expr {$added + $spares}] cells, over 250"
}
