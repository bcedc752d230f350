set block $::env(DESIGN_NAME)
set corner $::env(SDMX_CORNER)
set views $::env(SDMX_VIEWS)

# Only this corner is loaded. With both, the fast view would get the slow clock-to-output.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $views/$block.odb
read_sdc $::env(SDMX_FLOW)/lib/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The placed partition has no clock tree yet, so its arcs count from an ideal clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
