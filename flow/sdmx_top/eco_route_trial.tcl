source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(SDMX_CLOCKED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_1_grt_$corner.spef
}
set_propagated_clock [all_clocks]
puts "== before"
report_worst_slack -max
report_worst_slack -min
report_tns
set before [llength [get_cells *]]

source $::env(SDMX_ROOT)/flow/sdmx_top/eco_route.tcl

puts "== after (cells [llength [get_cells *]] from $before)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
