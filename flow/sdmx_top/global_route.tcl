# Global route of the top, without the stock stage's repair, power recovery and antenna steps.
# Repair on global-route parasitics took 30 minutes for 22,000 of 37,000 nets (top-grt-5), and
# the stock stage's later incremental routes stopped on the overflow that is left to the
# detailed router (top-grt-6 and top-grt-7), so the top is judged at sign-off instead.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(SDMX_BLOCK)/route_prepare.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(SDMX_GRT_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
source $::env(SDMX_BLOCK)/route_restore.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
