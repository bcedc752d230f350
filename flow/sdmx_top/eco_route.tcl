# port budgets
# The edit step reads the SDC before the routed parasitics, so its input and output budgets count
# from a register picked by ideal wires; they are read again on the parasitics, which are read
# after them once more, since a load that the SDC sets is timed wrongly until they are (see
# global_route.tcl).
read_sdc $::env(SDMX_CLOCKED_SDC)
set_propagated_clock [all_clocks]
if {![file exists $spef]} {
  utl::error FLW 940 "top route ECO: no parasitics at $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# port wires into the slices
# The global route's repair left the worst of them without a repeater (top-grt-28). No routed
# buffer is removed and no gate cloned, so that the changed nets stay few.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -skip_buffer_removal \
  -skip_gate_cloning

# hold
# Setup is kept, as in the global route stage (global_route.tcl): allowed to break it, hold repair
# put its delay cells on drivers whose other loads are setup-critical (top-grt-30).
repair_timing -hold -hold_margin 10 -max_passes 10

# hold ends left by the repair
# repair_timing -hold stops on a few ends (RSZ-0064). A delay cell goes in front of each such
# flop's D pin alone.
set index 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [$path_end pin]]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
  incr index
}
puts "delay cells at hold ends: $index"
