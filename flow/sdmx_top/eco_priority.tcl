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

# random simulation over many vectors at once, for nets of more leaves than a truth table takes
proc priority_random {ones} {
  set word 0
  for {set bit 0} {$bit < $::priority_vectors} {incr bit} {
    if {rand() < $ones} {
      set word [expr {$word | (1 << $bit)}]
    }
  }
  return $word
}

proc priority_sim {net} {
  if {[dict exists $::priority_sim $net]} {
    return [dict get $::priority_sim $net]
  }
  set driver [priority_driver $net]
  set inside 0
  if {$driver ne "NULL" && [regexp {^TIEHI} [[[$driver getInst] getMaster] getName]]} {
    set word $::priority_all
  } elseif {$driver ne "NULL" && [regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
    set word 0
  } elseif {$driver ne "NULL" && [priority_logic [$driver getInst]]} {
    set inst [$driver getInst]
    set values {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [$input isSpecial]} {
        continue
      }
      lappend values [[$iterm getMTerm] getName] [lindex [priority_sim $input] 0]
      set inside [expr {$inside | [lindex [priority_sim $input] 1]}]
    }
    set text [priority_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    set word [expr {[priority_evaluate $text $values] & $::priority_all}]
  } elseif {[dict exists $::priority_bias $net]} {
    set word [priority_random [dict get $::priority_bias $net]]
    set inside 1
  } else {
    set word [priority_random 0.5]
  }
  dict set ::priority_sim $net [list $word $inside]
  return [list $word $inside]
}

# nets within a number of gates ahead of the given nets, nearest first
proc priority_fanin {nets depth} {
  set found {}
  set seen [dict create]
  set front $nets
  for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      lappend found $net
      set driver [priority_driver $net]
      if {$driver eq "NULL" || ![priority_logic [$driver getInst]]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# decide & has_credit and the reset of an arbiter
# The arbiter's registers are simulated over random vectors, each register biased to its usual
# state. uplink_first implies an eligible source, so only the vectors where it holds are
# compared. The reset is the first net ahead of a drop flop that depends on no register of the
# arbiter. Returns the literal of decide & has_credit and the reset net, or two empty items.
proc priority_granting {arbiter uplinks hairpins threshold_bit} {
  set ::priority_sim [dict create]
  set ::priority_bias [dict create]
  dict for {name inst} $::priority_registers {
    if {[string first "$arbiter." $name] == 0} {
      dict set ::priority_bias [[$inst findITerm QN] getNet] 0.5
    }
  }
  set register [dict create]
  foreach {key names count ones} {
    owner {owner owner_q} 8 0.12 accept {accept_q} 8 0.5 last_soon {last_soon_q} 8 0.3
    grant {grant_q} 8 0.12 others {others_q} 8 0.3 wait {wait_q} 3 0.5
    credits {frame_credits g_host.credits_q} 7 0.2 request {request_q} 8 0.6 drop {drop_q} 8 0.15
    drop_d1 {g_host.drop_d1_q} 8 0.15 drop_d2 {g_host.drop_d2_q} 8 0.15
    owned {owned_q} 1 0.5 credit_in {g_host.credit_in_q} 1 0.3
  } {
    for {set bit 0} {$bit < $count} {incr bit} {
      if {$count == 1} {
        set net [priority_state $arbiter $names]
      } else {
        set net [priority_state $arbiter [lmap name $names {string cat $name "\[$bit\]"}]]
      }
      dict set ::priority_bias $net [expr {1.0 - $ones}]
      dict set register $key $bit [expr {[lindex [priority_sim $net] 0] ^ $::priority_all}]
    }
  }

  # the RTL's terms
  set any_owner 0
  set accepted 0
  set owner_last 0
  set withdraw 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set owner [dict get $register owner $bit]
    set any_owner [expr {$any_owner | $owner}]
    set accepted [expr {$accepted | ([dict get $register accept $bit] & $owner)}]
    set owner_last [expr {$owner_last | ([dict get $register last_soon $bit] & $owner)}]
    set withdraw [expr {$withdraw | ([dict get $register grant $bit] & [dict get $register others $bit])}]
  }
  set credits 0
  set low $::priority_all
  for {set bit 0} {$bit < 7} {incr bit} {
    set credits [expr {$credits | [dict get $register credits $bit]}]
    if {$bit >= $threshold_bit} {
      set low [expr {$low & ~[dict get $register credits $bit]}]
    }
  }
  set waiting 0
  foreach source $uplinks {
    set others [dict get $register others $source]
    set clear [expr {($others & [dict get $register last_soon $source]) | (~$others & ~[dict get $register drop $source])}]
    set waiting [expr {$waiting | ([dict get $register request $source] & ~[dict get $register drop_d1 $source]
      & ~[dict get $register drop_d2 $source] & $clear)}]
  }
  set care [expr {$low & $waiting & $::priority_all}]
  set wait [dict get $register wait 2]
  set returned [expr {($wait & ~$accepted) | $withdraw}]
  set released [expr {$returned | (([dict get $register owned 0] | $wait) & $owner_last)}]
  set has_credit [expr {$credits | [dict get $register credit_in 0] | $returned}]
  set target [expr {(~$any_owner | $released) & $has_credit & $care}]

  set grants {}
  foreach source [concat $uplinks $hairpins] {
    set flop [priority_register $arbiter [list "grant_q\[$source\]"]]
    lappend grants [[$flop findITerm D] getNet]
  }
  set granting {}
  foreach net [priority_fanin $grants 8] {
    set word [lindex [priority_sim $net] 0]
    if {($word & $care) == $target} {
      set granting [list $net 1]
      break
    }
    if {(~$word & $care) == $target} {
      set granting [list $net 0]
      break
    }
  }
  if {[llength $granting] == 0} {
    return {{} {}}
  }
  set flop [priority_register $arbiter [list "drop_q\[[lindex $hairpins 0]\]"]]
  foreach net [priority_fanin [list [[cone_patch_input_pin [$flop findITerm D]] getNet]] 6] {
    lassign [priority_sim $net] word inside
    if {!$inside && $word != 0 && $word != $::priority_all} {
      return [list $granting $net]
    }
  }
  return {{} {}}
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
set ::priority_vectors 512
set ::priority_all [expr {(1 << $::priority_vectors) - 1}]
expr {srand(1)}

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
  # The OR of the uplink sources' eligible terms is built inverted, as an AND of the nets that
  # the search mostly finds inverted, so that each mask below is one gate behind it.
  set idle {}
  set eligible_uplinks {}
  foreach source $uplinks {
    if {![dict exists $eligible $source]} {
      dict set eligible $source [list [priority_eligible_build [dict get $states $source]] 1]
    }
    lassign [dict get $eligible $source] net sense
    if {$sense} {
      lappend eligible_uplinks $net
    } else {
      lappend idle $net
    }
  }
  while {[llength $eligible_uplinks] > 0} {
    set group [lrange $eligible_uplinks 0 2]
    set eligible_uplinks [lrange $eligible_uplinks 3 end]
    if {[llength $group] == 1} {
      lappend idle [priority_gate INVx1 [list A [lindex $group 0]]]
    } else {
      set pins {}
      foreach net $group name {A B C} {
        if {$net ne ""} {
          lappend pins $name $net
        }
      }
      lappend idle [priority_gate NOR[llength $group]x1 $pins]
    }
  }
  set uplink_idle [priority_wide AND $idle]
  set low {}
  for {set bit $threshold_bit} {$bit < 7} {incr bit} {
    lappend low [list [priority_state $arbiter [list "frame_credits\[$bit\]" "g_host.credits_q\[$bit\]"]] 0]
  }
  set credits_high [priority_or $low]
  set uplink_first [priority_gate NOR2x1 [list A $credits_high B $uplink_idle]]

  # contenders
  # The hairpin bits of after_q are masked in place of the hairpin requests, so that the mask
  # meets the select beside the eligible terms and not ahead of them. With an eligible uplink
  # source and no uplink candidate, the select falls back to every eligible source, and an uplink
  # source has the lowest index of those, so the pick is that of the masked requests.
  # Gates that reach no register but the flop itself hold its value and stay on the flop. An
  # inverter or buffer that serves both is split, and its select loads move to the mask.
  foreach source $hairpins {
    set flop [priority_register $arbiter [list "after_q\[$source\]"]]
    set state [priority_state $arbiter [list "after_q\[$source\]"]]
    set moves {}
    set unmasked ""
    foreach iterm [$state getITerms] {
      if {[$iterm isOutputSignal] || [priority_scan_only $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [priority_holding $iterm $flop]
      if {$kind ne "select" && [regexp {^INV} $master]} {
        set unmasked [[$inst findITerm Y] getNet]
      }
      if {$kind eq "select"} {
        lappend moves $iterm 0
      } elseif {$kind eq "both"} {
        if {![regexp {^(INV|BUF|HB)} $master]} {
          error "[$inst getName] holds after_q\[$source\] of $arbiter and serves the select"
        }
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {![$load isOutputSignal] && ![priority_scan_only $load]
              && [priority_holding $load $flop] ne "hold"} {
            lappend moves $load [regexp {^INV} $master]
          }
        }
      }
    }
    if {[llength $moves] == 0} {
      error "after_q\[$source\] of $arbiter reaches no select"
    }
    if {$unmasked eq ""} {
      set unmasked [priority_gate INVx1 [list A $state]]
    }
    set masks [dict create]
    foreach {iterm positive} $moves {
      if {![dict exists $masks $positive]} {
        set cell [expr {$positive ? "OA21x2" : "OAI21x1"}]
        dict set masks $positive [priority_gate $cell [list A1 $credits_high A2 $uplink_idle B $unmasked]]
      }
      $iterm disconnect
      $iterm connect [dict get $masks $positive]
    }
  }

  # hairpin_lost
  # The term is put beside the old drop logic, from decide & has_credit and the reset, which
  # the search below finds ahead of the grant and drop flops. Failing that, a grant of an uplink
  # source stands for both, which puts the term behind the select.
  lassign [priority_granting $arbiter $uplinks $hairpins $threshold_bit] granting reset
  if {$reset ne ""} {
    puts "eco: $arbiter decide & has_credit is [expr {[lindex $granting 1] ? {} : {~}}][[lindex $granting 0] getName], reset [$reset getName]"
    set granted [priority_positive $granting]
  } else {
    puts "eco: $arbiter decide & has_credit not found, taken from the uplink grants"
    set grants {}
    foreach source $uplinks {
      set flop [priority_register $arbiter [list "grant_q\[$source\]"]]
      lappend grants [[$flop findITerm D] getNet]
    }
    set granted [priority_gate NAND2x2 [list \
      A [priority_gate NOR2x1 [list A [lindex $grants 0] B [lindex $grants 1]]] \
      B [priority_gate NOR2x1 [list A [lindex $grants 2] B [lindex $grants 3]]]]]
  }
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
    if {$reset ne ""} {
      set lost [priority_gate AND3x1 [list A $free B $uplink_first C $reset]]
      $iterm connect [priority_gate AO21x2 [list A1 $lost A2 $granted B $old]]
    } else {
      $iterm connect [priority_gate AO31x2 [list A1 $free A2 $uplink_first A3 $granted B $old]]
    }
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
