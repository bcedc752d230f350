source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SDMX_FLOW)/lib/eco_route.tcl
set started [clock seconds]

read_db $::env(RESULTS_DIR)/6_eco_route_edit.odb
set block [ord::get_db_block]

# routed wiring from the scratch session
# Nets released there keep their old wires here until they are replaced.
set released {}
if {[file exists $::env(RESULTS_DIR)/eco_route_released.txt]} {
  set released [eco_route_read_list $::env(RESULTS_DIR)/eco_route_released.txt]
}
set in [open $::env(RESULTS_DIR)/eco_route_wires.txt]
set spliced 0
while {[gets $in line] >= 0} {
  lassign $line name ops
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the changed design"
  }
  if {[$net getWire] ne "NULL"} {
    if {$name ni $released} {
      error "net $name still has a wire"
    }
    odb::dbWire_destroy [$net getWire]
  }
  eco_route_wire_build $net $ops
  incr spliced
}
close $in
puts "released nets: [llength $released]"
set expected [llength [eco_route_read_list $::env(RESULTS_DIR)/eco_route_routed.txt]]
puts "spliced nets: $spliced of $expected"
if {$spliced != $expected} {
  error "the scratch session routed $spliced of $expected nets"
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log
if {![design_is_routed -verbose]} {
  error "the route ECO left unrouted nets"
}

# fill cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

set seconds [expr {[clock seconds] - $started}]
puts [format "Elapsed time: %d:%02d:%02d" [expr {$seconds / 3600}] [expr {$seconds / 60 % 60}] [expr {$seconds % 60}]]
