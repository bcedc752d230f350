# port buffer and tree for an input held by case analysis
# buffer_ports skips such an input and placement repair never sees its load, so the case analysis
# is lifted while the net is repaired and set back to 0, as the flow SDC has it. repair_design
# has no net filter and would redo hold buffers elsewhere, so only this net is repaired.
proc buffer_held_input {name} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  unset_case_analysis [get_ports $name]
  estimate_parasitics -placement
  set port_buffer [insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -buffer_name input_$name \
    -net_name ${name}_buffered -location [list $x $y]]
  set tree_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
  rsz::repair_net_cmd $tree_net [rsz::find_max_wire_length] 20 20
  set_case_analysis 0 [get_ports $name]
}
