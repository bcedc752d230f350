set level $::env(DESIGN_NAME)
set corner $::env(SDMX_CORNER)
set out $::env(SDMX_HANDOFF_OUT)

# Only this corner is loaded. With several, the fast view would get the slow clock-to-output.
# The top reads the partitions' hand-off views of the same revision and corner.
set libraries [dict create \
  slow [concat $::env(WC_NLDM_LIB_FILES) $::env(SRAM_LIBS)] \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(SRAM_LIBS)] \
  fast [concat $::env(BC_NLDM_LIB_FILES) $::env(SRAM_LIBS)]]
foreach partition $::env(SDMX_HANDOFF_PARTITIONS) {
  dict lappend libraries $corner [file dirname $out]/$partition/${partition}_$corner.lib
}
suppress_message STA 1212
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(SDMX_HANDOFF_DATABASE)

# parasitics
# The platform's rules hold one process corner, so every corner's file carries the same RC.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${level}_$corner.spef

# timing model
set ::clock_tree_built 1
read_sdc $::env(SDMX_FLOW)/lib/abstract.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# abstract, netlist and SRAM reach, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -remove_cells [find_physical_only_masters] $out/$level.v

  # An SRAM path that reached a port would put the SRAM's typical-only view into the port arcs.
  set report [open $::env(SDMX_HANDOFF_REPORT) w]
  set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  set reached 0
  if {[llength $srams]} {
    set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
    set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
    set reached [llength [concat [find_timing_paths -through $sram_outputs -to [all_outputs]] \
      [find_timing_paths -from [all_inputs] -to $sram_inputs]]]
  }
  puts $report [format "%-24s %d" "srams" [llength $srams]]
  puts $report [format "%-24s %d" "sram paths at ports" $reached]
  close $report
}
