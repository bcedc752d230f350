source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SDMX_FLOW)/lib/eco_route.tcl
set started [clock seconds]

# The session starts from DEF, because one read from the database crashes.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS_DIR)/6_eco_route_edit.def
set block [ord::get_db_block]

# Patches carry no layer of their own and the path iterator leaves them out, so the decoder gives
# them from the last point of their path.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0

  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}] x1 y1 x2 y2
      odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}] NONE
      incr shapes
    }
  }

  odb::dbWire_destroy $wire
  $net setSpecial
  return $shapes
}

# held nets
# The router rips up and reroutes any regular net near its work, so every net but the changed
# ones is made special, with its shapes as fixed special wires.
file delete -force $::env(RESULTS_DIR)/eco_route_release.txt
set route_nets [eco_route_read_list $::env(RESULTS_DIR)/eco_route_nets.txt]
set released {}
if {[file exists $::env(RESULTS_DIR)/eco_route_released.txt]} {
  set released [eco_route_read_list $::env(RESULTS_DIR)/eco_route_released.txt]
}
set route [dict create]
foreach name [concat $route_nets $released] {
  dict set route $name 1
}
foreach name $released {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_nets [dict keys $route]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route [$net getName]]} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "held nets: $held with $shapes shapes"
puts "nets to route: [llength $route_nets], [llength $released] of them released after an earlier round"

# keepouts beside clock wiring
# The router treats held wiring as fixed and keeps only its plain spacing from it. Change 2's
# patch routed six of its nets beside the slice's clock root, which added 5.2 fF to it and
# delayed every register's clock by 13 ps (slice-c2-signoff-9), so one track on each side of held
# clock wiring on M4 and above is kept free as an obstruction of the scratch session.
set clock_keepouts 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $route [$net getName]]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getRoutingLevel] < 4} {
        continue
      }
      set pitch [$layer getPitch]
      odb::dbObstruction_create $block $layer [expr {[$sbox xMin] - $pitch}] [expr {[$sbox yMin] - $pitch}] \
        [expr {[$sbox xMax] + $pitch}] [expr {[$sbox yMax] + $pitch}]
      incr clock_keepouts
    }
  }
}
puts "keepouts beside held clock wiring: $clock_keepouts"

# routing
source_env_var_if_exists FASTROUTE_TCL
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt -verbose

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_route_maze.log -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
detailed_route {*}$route_args

# A marker against a held net cannot be mended while that net is fixed. Such nets are listed for
# the stage, which releases them in a fresh session, since the router rejects a net released in
# this one (DRT-0218).
set markers 0
set offenders {}
if {[file exists $report]} {
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
    if {[regexp {^\s*srcs:} $line]} {
      # Held clock nets are not released, since the scratch session would route them again
      # without their tree's rules; the marker is left to the route check.
      foreach source [regexp -all -inline {net:\S+} $line] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] eq "SIGNAL"
            && [$net getName] ni $offenders} {
          lappend offenders [$net getName]
        }
      }
    }
  }
  close $in
}
puts "router markers: $markers, held nets among them: [llength $offenders]"

# The router checks no corner spacing against held wiring (eco_route_corner_pairs), so the held
# signal nets that face a routed net corner to corner are released for the next round as well.
# A keepout around each such corner instead left the next round's router with 9 to 10 markers
# that it did not mend in 30 iterations (scratch-trial-1, runs/late-changes).
set corners [eco_route_corner_pairs $block $route_nets $::env(TECH_LEF)]
foreach pair $corners {
  lassign $pair held routed layer x y
  puts [format "corner spacing %s: held %s and routed %s at %.3f %.3f um" $layer $held $routed $x $y]
  if {$held ni $offenders && [[$block findNet $held] getSigType] eq "SIGNAL"} {
    lappend offenders $held
  }
}
puts "corner spacings against held nets: [llength $corners]"

# The stage names each round's log by its number. Corners left after the last round
# (SDMX_ECO_ROUTE_ROUNDS) do not stop the stage: they are listed in the report beside the
# router's and left to the route check.
set round [lindex [split $::env(RUN_LOG_NAME_STEM) _] end]
set out [open $::env(REPORTS_DIR)/eco_route_corners.rpt w]
foreach pair $corners {
  puts $out $pair
}
close $out
if {$round < $::env(SDMX_ECO_ROUTE_ROUNDS)} {
  incr markers [llength $corners]
} elseif {[llength $corners] > 0} {
  utl::warn FLW 951 "[llength $corners] corner spacings against held nets are left after round $round"
}
if {[llength $offenders] > 0} {
  set out [open $::env(RESULTS_DIR)/eco_route_release.txt w]
  puts $out [join $offenders \n]
  close $out
}

# routed wiring of the changed and released nets
set out [open $::env(RESULTS_DIR)/eco_route_wires.txt w]
set unrouted 0
foreach name $route_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "no wire: $name"
    incr unrouted
    continue
  }
  puts $out [list $name [eco_route_wire_text $wire]]
}
close $out
set out [open $::env(RESULTS_DIR)/eco_route_routed.txt w]
puts $out [join [lsort $route_nets] \n]
close $out
if {$unrouted > 0} {
  error "$unrouted changed nets were left without wire"
}
if {$markers > 0} {
  error "the router left $markers markers"
}

set seconds [expr {[clock seconds] - $started}]
puts [format "Elapsed time: %d:%02d:%02d" [expr {$seconds / 3600}] [expr {$seconds / 60 % 60}] [expr {$seconds % 60}]]
