# The register trunk is trimmed to the partitions' insertion delays first. Port budgets then count
# from the mean clock arrival at the flops, so the SDC is read again with the tree marked as
# built before timing is repaired.
source $::env(SDMX_BLOCK)/wire_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(SDMX_BLOCK)/partition_latency.tcl

read_sdc $::env(SDMX_CLOCKED_SDC)
estimate_parasitics -placement

# The test-mode net reaches the clock gates' test enables and the reset bypasses. The flow holds
# it by case analysis, so placement repair never buffered it; it gets its tree here.
source $::env(SDMX_FLOW)/lib/held_input.tcl
buffer_held_input test_mode

repair_timing_helper
detailed_placement
check_placement -verbose
