source $::env(SDMX_FLOW)/lib/sram_clocks.tcl
source $::env(SDMX_FLOW)/lib/scan_order.tcl

# Port budgets count from the mean clock arrival at the flops once the tree exists, so the SDC
# is read again with the tree marked as built before timing is repaired.
read_sdc $::env(SDMX_CLOCKED_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
