# Puts a delay cell in front of the data pin of every end under hold_margin ps of hold, for ends
# whose paths have no cell left to swap. Where the cell would leave under setup_margin ps of
# setup, a faster buffer takes its place, and the script stops if none keeps the setup. Returns
# the number of cells added.
proc hold_cells {hold_margin setup_margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    lappend ends [get_full_name [$path_end pin]]
  }
  set index 0
  foreach end $ends {
    set pin [get_pins $end]
    set name eco_hold_$index
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name ${name}_net
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    foreach cell {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L} {
      if {[get_property $pin slack_max] >= $setup_margin} {
        break
      }
      replace_cell $buffer $cell
    }
    puts [format "hold end %s: %s %s, hold %.1f ps, setup %.1f ps" [get_full_name $pin] \
      [get_full_name $buffer] [get_property [get_lib_cells -of_objects $buffer] name] \
      [get_property $pin slack_min] [get_property $pin slack_max]]
    if {[get_property $pin slack_max] < $setup_margin} {
      utl::error FLW 945 "no buffer in front of [get_full_name $pin] keeps $setup_margin ps of setup"
    }
    incr index
  }
  return $index
}
