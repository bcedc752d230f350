source $::env(SDMX_FLOW)/lib/outline.tcl
source $::env(SDMX_FLOW)/lib/floorplan.tcl

derive_outline 1.0 0.48 $::env(SDMX_TAP_DISTANCE)
