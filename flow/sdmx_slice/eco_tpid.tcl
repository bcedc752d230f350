source $::env(SDMX_ROOT)/eco/cone_patch.tcl
source $::env(SDMX_FLOW)/lib/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set patch [cone_patch_read $::env(SDMX_ECO_PATCH)]
set ::cone_prefix eco_tpid
cone_patch_index $block
if {[llength [dict get $patch removed]] > 0} {
  error "the revision removes registers: [dict get $patch removed]"
}

# TPID_ALT enable flop
# A spare flop of the configuration group takes the register where the database has one: it is
# already on a clock leaf and in a chain. Otherwise a scan flop joins the clock leaf, scan enable
# and chain of the nearest configuration flop, behind it in its chain.
set anchor [spare_centre {u_cfg.access_*}]
set anchor_x [expr {round([lindex $anchor 0] * $dbu)}]
set anchor_y [expr {round([lindex $anchor 1] * $dbu)}]
set new_flops 0
foreach register [dict get $patch registers] {
  lassign $register name cell pins
  if {![string match u_cfg.tpid_alt* $name]} {
    error "unexpected new register $name"
  }

  set flop NULL
  foreach inst [$block getInsts] {
    if {[string match spare_cfg_flop* [$inst getName]] && [[[$inst findITerm D] getNet] getName] eq "spare_cfg_low"} {
      set flop $inst
      break
    }
  }
  if {$flop ne "NULL"} {
    [$flop findITerm D] disconnect
    $flop rename $name
    puts "eco: spare [$flop getName] ([[$flop getMaster] getName]) is now $name"
  } else {
    set neighbour NULL
    set nearest 0
    foreach inst [$block getInsts] {
      if {![string match u_cfg.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set pins [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {[$iterm getMTerm] getName}]
      if {[llength [lsearch -all $pins SI]] != 1} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$neighbour eq "NULL" || $distance < $nearest} {
        set neighbour $inst
        set nearest $distance
      }
    }
    if {$neighbour eq "NULL"} {
      error "no configuration flop to chain $name behind"
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
      error "register $name is a $cell, which has no scan twin here"
    }
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach pin {CLK SE} {
      [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    set chain_net [[$neighbour findITerm QN] getNet]
    foreach iterm [$chain_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    [$flop findITerm SI] connect $chain_net
    $next disconnect
    $next connect [cone_patch_pin_net $flop QN]
    $flop setLocation {*}[$neighbour getLocation]
    $flop setPlacementStatus PLACED
    incr new_flops
    puts "eco: $name ([[$flop getMaster] getName]) on [[[$flop findITerm CLK] getNet] getName], behind [$neighbour getName] in its chain, ahead of [[$next getInst] getName]"
  }
  dict set ::cone_insts $name $flop
}

# cones
set old_nets [cone_patch_sinks $patch]
foreach register [dict get $patch registers] {
  lassign $register name cell pins
  set flop [dict get $::cone_insts $name]
  foreach pin_net $pins {
    lassign $pin_net pin net
    if {$pin eq "D"} {
      [$flop findITerm D] connect [cone_patch_net $patch $net]
    }
  }
}
set swept [expr {[cone_patch_clear] + [cone_patch_sweep $old_nets]}]

# placement of new gates, then spares within 20 um
cone_patch_place [list $anchor_x $anchor_y]
set spares [cone_patch_spares [expr {20 * $dbu}]]
global_connect

# drive of long patch nets
# A gate placed among its inputs can drive a load far across the slice: eco_tpid_165, an INVx1,
# drove 140 um to _84666_ with 0.3625 ns of slew at SS (slice-c2-signoff-6). A new gate whose
# output reaches a pin more than 50 um away takes the x3 size of its cell, or x2.
set resized 0
foreach cell $::cone_new {
  lassign [$cell getLocation] x y
  set far 0
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      lassign [[$load getInst] getLocation] load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  set master [[$cell getMaster] getName]
  if {$far <= 50 * $dbu || ![regexp {^(.*x)1(_ASAP7_75t_\w+)$} $master -> stem flavour]} {
    continue
  }
  foreach drive {3 2} {
    set stronger [[ord::get_db] findMaster $stem$drive$flavour]
    if {$stronger ne "NULL"} {
      $cell swapMaster $stronger
      puts "eco: [$cell getName] $master -> [$stronger getName], a load [expr {$far / $dbu}] um away"
      incr resized
      break
    }
  }
}

set added [expr {[llength $::cone_new] + $new_flops}]
puts "eco: [llength [dict get $patch sinks]] changed pins, $added cells added, $::cone_reused old cone gates reused, $spares spares used, $swept cells removed"
foreach cell $::cone_new {
  puts "  [$cell getName] [[$cell getMaster] getName] [lmap value [$cell getLocation] {expr {$value / double($dbu)}}]"
}
if {$added + $spares > 250} {
  error "the change adds or uses [expr {$added + $spares}] cells, over 250"
}

# slew at a tapped flop
# The TPID 0x9100 compare loads u_upl_rx.in_data[99]'s QN, a net that also runs about 74 um to
# the scan input of u_upl_rx.in_keep[7]: 0.3298 ns of slew there at SS against 0.32 ns
# (slice-c2-signoff-4, electrical). The flop takes the SL flavour of its cell, which has the same
# footprint, so that nothing moves and no wire is routed again.
set tapped NULL
foreach inst [$block getInsts] {
  if {[$inst getName] eq {u_upl_rx.in_data\[99\]$_DFF_P_}} {
    set tapped $inst
  }
}
if {$tapped eq "NULL" || [[$tapped getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
  error "u_upl_rx.in_data\[99\] is not the SDFHx1_ASAP7_75t_L flop that the slew was read on"
}
$tapped swapMaster [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
puts "eco: [$tapped getName] is now [[$tapped getMaster] getName]"

# cfg_addr[2] setup
# The patch's wires run beside net12995, which hold12998 drives into u_cfg.access_addr[2] at the
# end of the path from cfg_addr[2]: 4.4 fF against 2.8 fF on the base slice, and setup -5.4 ps at
# SS in sign-off (slice-c2-signoff-10). The delay cell takes the L flavour of its cell, which on
# the base slice gains 36 ps of setup at SS and leaves 51 ps of hold at FF (probe-c2-1).
set delay [$block findInst hold12998]
if {$delay eq "NULL" || [[$delay getMaster] getName] ne "HB4xp67_ASAP7_75t_R"
    || [[[$delay findITerm Y] getNet] getName] ne "net12995"} {
  error "hold12998 is not the HB4xp67_ASAP7_75t_R on net12995 that the setup was read on"
}
$delay swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
puts "eco: [$delay getName] is now [[$delay getMaster] getName]"
