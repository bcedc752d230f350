# The register trunk is trimmed to the partitions' insertion delays first. Port budgets then count
# from the mean clock arrival at the flops, so the SDC is read again with the tree marked as
# built before timing is repaired.
source $::env(SDMX_BLOCK)/wire_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(SDMX_BLOCK)/partition_latency.tcl

read_sdc $::env(SDMX_CLOCKED_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
