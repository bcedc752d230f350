source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SDMX_FLOW)/lib/eco_route.tcl
source $::env(SDMX_FLOW)/lib/vt_swap.tcl
set started [clock seconds]

# spliced database and its parasitics
set from $::env(SDMX_ECO_REPAIR_FROM)
read_db $from/6_1_fill.odb
read_sdc $::env(SDMX_CLOCKED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $from/6_final.spef
}
set block [ord::get_db_block]

set digests [dict create]
foreach net [$block getNets] {
  dict set digests [$net getName] [eco_route_wire_digest $net]
}

# nets to route again
# Both nets of each corner pair are routed again, by the stock router, which checks corner spacing
# against every net that it sees as regular wiring.
set reroute [dict create]
set pairs [eco_route_corner_pairs $block [eco_route_read_list $from/eco_route_routed.txt] $::env(TECH_LEF)]
foreach pair $pairs {
  lassign $pair held routed layer x y
  puts [format "corner spacing %s: %s and %s at %.3f %.3f um" $layer $held $routed $x $y]
  dict set reroute $held 1
  dict set reroute $routed 1
}
puts "corner pairs: [llength $pairs], nets in them: [dict size $reroute]"
set released {}
if {[file exists $::env(RESULTS_DIR)/eco_repair_released.txt]} {
  set released [eco_route_read_list $::env(RESULTS_DIR)/eco_repair_released.txt]
}
foreach name $released {
  dict set reroute $name 1
}
puts "nets released after an earlier round: [llength $released]"
file delete -force $::env(RESULTS_DIR)/eco_repair_release.txt

# slew drivers
# The route ECO's released nets took new routes, and a few of their loads passed the slew limit.
# Their drivers take the fastest flavour, or a larger size of their cell, until every load is
# under a target below the limit, since the new routes will differ again.
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]
        && [get_pins -quiet $name] ne ""} {
      lappend pins $name
    }
  }
  return $pins
}

proc drive_strength {size} {
  if {[string index $size 0] eq "p"} {
    return [expr {double("0.[string range $size 1 end]")}]
  }
  return [string trimright $size f]
}

# Masters of a cell's function, at its size in the fastest flavour and then at larger sizes in
# its own flavour, in order of drive.
proc stronger_masters {master} {
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> function size flavour]} {
    return {}
  }
  set sizes {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {[regexp "^${function}x(p?\[0-9\]+f?)_ASAP7_75t_${flavour}\$" $name -> other]
          && [drive_strength $other] > [drive_strength $size]} {
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern $name]} {
            set usable 0
          }
        }
        if {$usable} {
          lappend sizes [list [drive_strength $other] $name]
        }
      }
    }
  }
  set masters {}
  if {$flavour ne "SL"} {
    lappend masters ${function}x${size}_ASAP7_75t_SL
  }
  foreach entry [lsort -real -index 0 [lsort -unique $sizes]] {
    lappend masters [lindex $entry 1]
  }
  return $masters
}

set slew_target 300
set_max_transition $slew_target [current_design]
set drivers [dict create]
set before [slew_pins]
foreach name $before {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $name
  }
}
puts "drivers of pins over $slew_target ps: [dict size $drivers]"

remove_fillers
set resized {}
dict for {name loads} $drivers {
  set cell [get_cells $name]
  set old [get_property $cell ref_name]
  set hold [vt_worst $cell min]
  set chosen ""
  foreach master [stronger_masters $old] {
    replace_cell $cell $master
    set over 0
    foreach pin [slew_pins] {
      if {$pin in $loads || $pin ni $before} {
        incr over
      }
    }
    if {$over == 0 && ([vt_worst $cell min] >= 10 || [vt_worst $cell min] >= $hold)} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $cell $old
    puts "  $name $old: no stronger cell brings [join $loads {, }] under $slew_target ps"
    continue
  }
  puts [format "  %s %s -> %s for %s (hold slack at the cell %.1f -> %.1f ps)" $name $old $chosen \
    [join $loads {, }] $hold [vt_worst $cell min]]
  if {[vt_footprint $old] ne [vt_footprint $chosen]} {
    lappend resized [sta::sta_to_db_inst $cell]
  }
}

# Resized cells are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $resized] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# guides for the nets to route alone
# In a session that has not routed globally, global_route -end_incremental reroutes no net. A plain
# global_route routes only the nets without wire, and the guides of every other net are removed.
# The detailed router still works over the whole die, at the pace and memory of a full route.
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source_env_var_if_exists FASTROUTE_TCL
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt -verbose

set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[llength [$net getGuides]] == 0} {
      error "net [$net getName] has neither wire nor guides"
    }
    incr to_route
  }
}
puts "nets to route: $to_route"

# detailed route
# A pin that the router finds without access point stops it (DRT-1231) after its pin access.
# The error names no pin, so the pins are read from the session's log, and their nets are listed
# for the stage, which routes them too in a fresh session.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
proc release {names} {
  set out [open $::env(RESULTS_DIR)/eco_repair_release.txt w]
  puts $out [join $names \n]
  close $out
}
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  after 2000
  set in [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $in]]
  close $in
  set nets {}
  foreach {- pin} $pins {
    set index [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$index - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $pin without access point"
    }
    set net [[$inst findITerm [string range $pin [expr {$index + 1}] end]] getNet]
    puts "pin without access point: $pin, net [$net getName]"
    lappend nets [$net getName]
  }
  if {[llength $nets] == 0} {
    error "DRT-1231 without a pin in the log"
  }
  release $nets
  error "[llength $nets] pins without access point"
}

set markers 0
set offenders {}
if {[file exists $report]} {
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $offenders} {
          lappend offenders [$net getName]
        }
      }
    }
  }
  close $in
}
puts "router markers: $markers, nets among them: [llength $offenders]"
if {$markers > 0} {
  release $offenders
  error "the router left $markers markers"
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_antennas.log
if {![design_is_routed -verbose]} {
  error "the repair left unrouted nets"
}

# nets whose wires the repair changed, for the route check
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $digests $name] || [dict get $digests $name] ne [eco_route_wire_digest $net]} {
    lappend changed $name
  }
}
set out [open $::env(RESULTS_DIR)/eco_repair_routed.txt w]
puts $out [join [lsort $changed] \n]
close $out
puts "nets whose wires changed: [llength $changed], [dict size $reroute] of them unrouted first"

# fill cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

set seconds [expr {[clock seconds] - $started}]
puts [format "Elapsed time: %d:%02d:%02d" [expr {$seconds / 3600}] [expr {$seconds / 60 % 60}] [expr {$seconds % 60}]]
