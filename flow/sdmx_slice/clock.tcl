source $::env(SDMX_FLOW)/lib/sram_clocks.tcl
source $::env(SDMX_FLOW)/lib/scan_order.tcl

# Port budgets count from the mean clock arrival at the flops once the tree exists, so the SDC
# is read again with the tree marked as built before timing is repaired.
read_sdc $::env(SDMX_CLOCKED_SDC)
estimate_parasitics -placement

# The test-mode net reaches every clock gate's test enable. The flow holds it by case analysis,
# so placement repair never buffered it; it gets its tree here, ahead of timing repair.
source $::env(SDMX_FLOW)/lib/held_input.tcl
buffer_held_input test_mode

repair_timing_helper
detailed_placement
check_placement -verbose
