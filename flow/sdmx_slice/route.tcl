# slews after the global route's timing repair
# Hold repair on the global route downsized delay cells and setup repair took buffers out, which
# left 12 pins over 256 ps on the global route's estimate (slice-grt-2), and the routed slew came
# out up to 1.19 times that estimate. Design repair runs once more with the block's margins, on
# the global route's parasitics; the repaired nets are routed again after legalization.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

source $::env(SDMX_FLOW)/lib/route_parasitics.tcl
