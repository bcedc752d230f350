set block $::env(DESIGN_NAME)
set corner $::env(SDMX_CORNER)
set views $::env(SDMX_VIEWS)
set stage $::env(SDMX_VIEW_STAGE)

# Only this corner is loaded. With several, the fast view would get the slow clock-to-output.
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(SRAM_LIBS)]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $views/$block.odb

# A routed partition is extracted. A clocked one has its tree but estimated wires, and a placed
# one neither, so its arcs count from an ideal clock pin.
set ::clock_tree_built [expr {$stage ne "placed"}]
read_sdc $::env(SDMX_FLOW)/lib/abstract.sdc
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$stage eq "placed"} {
  set_clock_latency -source 0 [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
