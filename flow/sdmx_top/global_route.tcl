# Global route of the top, with timing repair on its parasitics, and without the stock stage's
# power recovery and antenna steps, whose incremental routes stopped on the overflow that is left
# to the detailed router (top-grt-6 and top-grt-7).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(SDMX_BLOCK)/route_prepare.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(SDMX_GRT_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "== global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Region P's branch is trimmed against the routed wire (region_p.tcl).
source $::env(SDMX_BLOCK)/region_p.tcl
region_p::balance

# repair on the global route's parasitics
# Design repair here took 3 minutes for each 2,000 of 37,489 nets (top-grt-11, stopped), and
# timing repair of the worst fifth of the failing ends had not ended its first move after 9
# minutes (top-grt-12, stopped): in an incremental global route every move reroutes its nets.
# The repair therefore runs only when SDMX_GRT_REPAIR is 1, and the top's timing is repaired
# before the route, on the wire estimate of wire_rc.tcl.
if {$::env(SDMX_GRT_REPAIR)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 5 -verbose
  repair_timing -hold -hold_margin 0 -allow_setup_violations -max_passes 5 -verbose
  # The legalizer reads the partitions as blocks, and the incremental route as core cells again
  # (route_prepare.tcl).
  foreach master $::sdmx_partition_masters {
    $master setType BLOCK
  }
  detailed_placement
  check_placement -verbose
  foreach master $::sdmx_partition_masters {
    $master setType CORE
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
  estimate_parasitics -global_routing
  puts "== global route after repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

write_guides $::env(RESULTS_DIR)/route.guide
source $::env(SDMX_BLOCK)/route_restore.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
