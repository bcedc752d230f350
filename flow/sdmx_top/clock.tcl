# Port budgets count from the mean clock arrival at the flops once the tree exists, so the SDC
# is read again with the tree marked as built before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(SDMX_FLOW_SDC)
source $::env(SDMX_BLOCK)/wire_rc.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
