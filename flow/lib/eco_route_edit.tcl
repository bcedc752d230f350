source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SDMX_FLOW)/lib/eco_route.tcl
set started [clock seconds]

set record [eco_route_read_record $::env(SDMX_ECO_ROUTE_RECORD)]
read_db $::env(SDMX_ECO_ROUTE_INPUT)
set block [ord::get_db_block]

# edits
# The edit script sees the routed parasitics, as in the eco stage. It may add to reroute_nets the
# names of nets to route again although their pins did not change.
set reroute_nets {}
if {[env_var_exists_and_non_empty SDMX_ECO_ROUTE_EDITS]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_sdc $::env(SDMX_CLOCKED_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set spef [file rootname $::env(SDMX_ECO_ROUTE_INPUT)].spef
  if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
  remove_fillers
  source $::env(SDMX_ECO_ROUTE_EDITS)
}

# legalization of new, resized and moved cells
# Every other placed cell is locked, so that no routed cell moves.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [eco_route_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $record cells $name] || [dict get $record cells $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set fillers [lmap master $::env(FILL_CELLS) {eco_route_footprint $master}]
set removed 0
dict for {name cell} [dict get $record cells] {
  if {[lindex $cell 0] ni $fillers && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "new, resized or moved cells: [llength $changed], removed cells: $removed"
if {[llength $changed] > 0 && [env_var_exists_and_non_empty SDMX_ECO_ROUTE_EDITS]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  puts "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
check_placement -verbose

# nets to route
# A net is routed again when its pins changed or moved, when it has lost its wire, or when the
# edit script names it. Fillers are not nets, so their removal changes nothing here.
set route {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} {
    continue
  }
  set pins [eco_route_digest [eco_route_net_pins $net]]
  if {![dict exists $record nets $name] || [lindex [dict get $record nets $name] 0] ne $pins
      || [$net getWire] eq "NULL" || $name in $reroute_nets} {
    dict set route $name 1
  }
}

# A held wire on the cells' pin layer would short a new cell's pins, which the router cannot mend,
# so nets with such shapes over a changed cell are routed again too.
set clear_layers M1
if {[info exists ::env(SDMX_ECO_ROUTE_CLEAR_LAYERS)]} {
  set clear_layers $::env(SDMX_ECO_ROUTE_CLEAR_LAYERS)
}
set boxes [lmap inst $changed {$inst getBBox}]
set cleared 0
if {[llength $boxes] > 0 && [llength $clear_layers] > 0} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $route [$net getName]]} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set on_layer 0
        foreach layer $layers {
          if {$layer in $clear_layers} {
            set on_layer 1
          }
        }
        if {!$on_layer} {
          continue
        }
        foreach box $boxes {
          if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
              && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      puts "cleared over a changed cell: [$net getName]"
      dict set route [$net getName] 1
      incr cleared
    }
  }
}

foreach name [dict keys $route] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route: [dict size $route] ($cleared of them cleared over changed cells)"
if {[dict size $route] == 0} {
  error "nothing to route"
}

# A net that the edits left without pins would keep its wire, and its SPEF entry would have no
# connections, which the final report cannot read (STA-1670).
set dead 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead
  }
}
puts "nets left without pins and removed: $dead"

set out [open $::env(RESULTS_DIR)/eco_route_nets.txt w]
puts $out [join [lsort [dict keys $route]] \n]
close $out
set out [open $::env(RESULTS_DIR)/eco_route_removed.txt w]
foreach name [lsort [dict keys [dict get $record nets]]] {
  if {[$block findNet $name] eq "NULL"} {
    puts $out $name
  }
}
close $out
write_db $::env(RESULTS_DIR)/6_eco_route_edit.odb
write_def $::env(RESULTS_DIR)/6_eco_route_edit.def

set seconds [expr {[clock seconds] - $started}]
puts [format "Elapsed time: %d:%02d:%02d" [expr {$seconds / 3600}] [expr {$seconds / 60 % 60}] [expr {$seconds % 60}]]
