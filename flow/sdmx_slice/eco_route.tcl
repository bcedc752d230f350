# upl_tx_tuser hold
# The flop's hold path and its setup path both start at upl_tx_tready and meet at _82441_
# (AO21), so a buffer at its D pin costs the setup (+16.3 to -5.3 ps even with a BUFx2,
# slice-eco-route-9). A delay cell goes in front of the hold path's input of _82441_ alone, on
# the net that hold13694 drives.
set hold_net [get_nets -of_objects [get_pins hold13694/Y]]
set hold_pin [get_pins -of_objects $hold_net -filter "direction == input && full_name =~ _82441_/*"]
if {[llength $hold_pin] != 1} {
  utl::error FLW 946 "hold13694 does not drive one input of _82441_"
}
insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $hold_pin -buffer_name eco_hold_tuser \
  -net_name eco_hold_tuser_net
set tuser {u_upl_tx.upl_tx_tuser$_SDFFE_PN0P_/D}
puts [format "hold end %s: hold %.1f ps, setup %.1f ps" $tuser [get_property [get_pins $tuser] slack_min] \
  [get_property [get_pins $tuser] slack_max]]
if {[get_property [get_pins $tuser] slack_max] < 5} {
  utl::error FLW 945 "the delay cell at _82441_ leaves $tuser under 5 ps of setup"
}

# hold at the host lane inputs
# The eco stage's swaps left hold -3.4 ps at FF on three host_rx_tdata inputs into
# u_host_rx.port_data, whose paths already hold two delay cells and no cell left to swap
# (slice-eco-14). A delay cell goes in front of the D pin of each end under 3 ps, the margin
# between the flow's parasitics and sign-off's. Where it would leave under 5 ps of setup, a
# faster buffer takes its place, and the script stops if none keeps the setup.
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 3] {
  lappend ends [get_full_name [$path_end pin]]
}
set index 0
foreach end $ends {
  set pin [get_pins $end]
  set name eco_hold_$index
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name ${name}_net
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  foreach cell {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L} {
    if {[get_property $pin slack_max] >= 5} {
      break
    }
    replace_cell $buffer $cell
  }
  puts [format "hold end %s: %s %s, hold %.1f ps, setup %.1f ps" [get_full_name $pin] \
    [get_full_name $buffer] [get_property [get_lib_cells -of_objects $buffer] name] \
    [get_property $pin slack_min] [get_property $pin slack_max]]
  if {[get_property $pin slack_max] < 5} {
    utl::error FLW 945 "no buffer in front of [get_full_name $pin] keeps 5 ps of setup"
  }
  incr index
}
if {$index == 0} {
  utl::error FLW 944 "no hold end under 3 ps to mend"
}

# edge strips
# The floorplan's M2 to M4 blockages beside the edge SRAMs only steer the router. Three SRAM
# output pins at the strips' ends left routed wires closer to a blockage than the M4 spacing
# (slice-drt-4), where no metal is. The routed layout keeps no blockage there.
set block [ord::get_db_block]
set removed 0
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] in {M2 M3 M4}
      && ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 18} {
  utl::error FLW 942 "$removed edge strip blockages found, 18 expected"
}
