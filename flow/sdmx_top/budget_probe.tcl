# Trial: the top's global route on its clock-tree database without repair, timed as the stage times
# it, to see how far the port budgets move when the SDC is read again on the global route's
# parasitics (PROBE_REREAD=1) and what a layer range for the clock nets does (PROBE_CLOCK_LAYERS).
# Run by make top-budget-probe; the stage itself is global_route.tcl (runs/top-route).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(SDMX_BLOCK)/route_prepare.tcl
if {$::env(PROBE_CLOCK_LAYERS) ne ""} {
  set_routing_layers -signal M2-M7 -clock $::env(PROBE_CLOCK_LAYERS)
  puts "probe: clock layers $::env(PROBE_CLOCK_LAYERS)"
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(SDMX_GRT_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {$::env(PROBE_REREAD)} {
  puts "probe: SDC read again on the global route's parasitics"
  read_sdc $::env(RESULTS_DIR)/4_cts.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
write_db $::env(RESULTS_DIR)/probe_grt.odb
puts "== probe timing"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "setup failing ends [sta::endpoint_violation_count max]"
puts "hold failing ends [sta::endpoint_violation_count min]"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "probe latency %s %s: %.1f to %.1f ps, mean %.1f ps (%d pins)" $clock $corner \
      [lindex $values 0] [lindex $values end] $mean [llength $values]]
  }
}
# clock wire length by layer
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set bylayer [dict create]
set sigbylayer [dict create]
foreach net [$block getNets] {
  set clk [expr {[$net getSigType] eq "CLOCK"}]
  foreach g [$net getGuides] {
    set box [$g getBox]
    set len [expr {max([$box dx], [$box dy]) / double($dbu)}]
    set layer [[$g getLayer] getName]
    if {$clk} { dict incr bylayer $layer [expr {int($len)}] } else { dict incr sigbylayer $layer [expr {int($len)}] }
  }
}
puts "probe clock guide length by layer: $bylayer"
puts "probe signal guide length by layer: $sigbylayer"
report_checks -path_delay max -group_path_count 30 -format end -corner slow
report_checks -path_delay max -fields {slew cap} -corner slow
