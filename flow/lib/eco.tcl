source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SDMX_FLOW)/lib/vt_swap.tcl
set started [clock seconds]

# routed database and its parasitics
set base $::env(SDMX_ECO_BASE)
read_db $base/6_final.odb
read_sdc $::env(SDMX_CLOCKED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

# The port budgets count from a register that the SDC picks when it is read, so it is read again
# on the routed parasitics, and they after it, as in the stage report.
read_sdc $::env(SDMX_CLOCKED_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

set block [ord::get_db_block]

proc eco_report {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# cells and connections before the edits
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
# A pin is kept by its cell's footprint, so that a threshold-voltage swap leaves its wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [vt_footprint [[$inst getMaster] getName]] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
eco_report "before the edits"

source $::env(SDMX_FLOW)/lib/held_input.tcl

# The block script makes its threshold-voltage swaps (flow/lib/vt_swap.tcl) as it is sourced. Edits
# that add, move or resize cells go in a procedure eco_edits, which runs inside an incremental
# global route. The router's incremental end rebuilds the nets of every changed cell, swapped
# ones too, so a block with swaps alone never opens it, and keeps its wires and fill.
# eco_edits adds to reroute_nets the nets whose untouched pins the routed wires around them
# leave without access, which stops the detailed router (DRT-1231).
set reroute_nets {}
source $::env(SDMX_BLOCK)/eco.tcl
set placed_edits [expr {[info procs eco_edits] ne ""}]
if {$placed_edits} {
  remove_fillers
  global_route -start_incremental
  eco_edits
}
eco_report "after the edits, routed parasitics"

if {$placed_edits} {
  # Only new and resized cells are legalized, so the routed cells around them stay where they are.
  # A threshold-voltage swap keeps its cell's footprint and place, so it counts as unchanged here,
  # but its nets are routed again, since the incremental end has taken their wires.
  set changed {}
  set swapped 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]
        || [vt_footprint [dict get $cells_before $name]] ne [vt_footprint $master]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      if {[dict get $cells_before $name] ne $master} {
        incr swapped
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend reroute_nets [[$iterm getNet] getName]
          }
        }
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "threshold-voltage swaps: $swapped"
  puts "new or resized cells: [llength $changed]"
  foreach inst $changed {
    puts "  [$inst getName] [[$inst getMaster] getName]"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of nets whose pins changed or moved are rebuilt from fresh guides.
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
        && $name ni $reroute_nets} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  puts "nets to route: [dict size $rerouted]"
  if {[dict size $rerouted] > 0} {
    estimate_parasitics -placement
    eco_report "after the edits, placement estimates"
  }

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # With only swaps there is nothing to route, and the router would still work over the whole die.
  if {[dict size $rerouted] > 0} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  if {![design_is_routed -verbose]} {
    error "the ECO left unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
} else {
  set swapped 0
  foreach inst [$block getInsts] {
    if {[dict get $cells_before [$inst getName]] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  puts "threshold-voltage swaps: $swapped, no placement or routing change"
  # The wires are the routed database's, so its router report stands for this variant.
  file copy -force [string map {/results/ /reports/} $base]/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![design_is_routed -verbose]} {
    error "the ECO left unrouted nets"
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

set seconds [expr {[clock seconds] - $started}]
puts [format "Elapsed time: %d:%02d:%02d" [expr {$seconds / 3600}] [expr {$seconds / 60 % 60}] [expr {$seconds % 60}]]
