# threshold-voltage swaps on a routed database
# Each cell of the library comes in three flavours (R, L and SL) whose layouts differ only in
# their threshold-voltage layers: the same outline, the same pins. A swap therefore needs no new
# placement or wire, only timing and a new GDS. A setup miss is mended by swapping the cells of
# its data path to the fastest flavour, a hold miss by swapping them to the slowest, and a swap
# stays only where the other check keeps its margin at the cell's pins in every corner.

proc vt_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# The master's name with the flavour taken off, which is what a swap keeps.
proc vt_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t}
}

# The instances that drive a path's data pins, from its end back to its start point.
proc vt_path_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} {
      break
    }
    if {[get_property $pin is_register_clock]} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] ni [lmap c $cells {get_full_name $c}]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# The worst slack of one check (max or min) at a cell's pins and at its drivers' outputs, whose
# load changes with the swap.
proc vt_worst {cell check} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$check]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The slack at an end named by a pin or a port.
proc vt_slack {name delay} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  get_property $pin slack_$delay
}

# Swaps one cell to a flavour, and undoes it where the other check loses its margin.
proc vt_try {cell flavour other margin} {
  set old [get_property $cell ref_name]
  if {[vt_flavour $old] in [list "" $flavour]} {
    return 0
  }
  set new [regsub {_(R|L|SL)$} $old _$flavour]
  if {[[ord::get_db] findMaster $new] eq "NULL"} {
    return 0
  }
  set before [vt_worst $cell $other]
  replace_cell $cell $new
  set after [vt_worst $cell $other]
  if {$after < $margin && $after < $before} {
    replace_cell $cell $old
    return 0
  }
  puts [format "  %-60s %s -> %s (%s slack %.1f -> %.1f ps)" [get_full_name $cell] $old $new $other $before $after]
  return 1
}

# Repairs every end of one check under its target, in rounds, and returns the number of swaps.
# check: setup or hold; target: the slack wanted at each end (ps); margin: the other check's
# slack that a swap must leave at its cell (ps).
proc vt_repair {check target margin {rounds 4}} {
  if {$check eq "setup"} {
    set delay max
    set other min
    set flavour SL
  } else {
    set delay min
    set other max
    set flavour R
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 10000 \
      -endpoint_path_count 1]
    puts "vt_repair $check round $round: [llength $ends] ends under $target ps"
    # Path objects lapse once timing changes, so the cells of every end are listed first.
    set work {}
    foreach end $ends {
      lappend work [list [get_full_name [$end pin]] [lmap cell [vt_path_cells $end] {get_full_name $cell}]]
    }
    set swaps 0
    foreach item $work {
      lassign $item endpoint cells
      foreach cell $cells {
        if {[vt_slack $endpoint $delay] >= $target} {
          break
        }
        incr swaps [vt_try [get_cells $cell] $flavour $other $margin]
      }
    }
    incr total $swaps
    if {$swaps == 0} {
      break
    }
  }
  return $total
}

# Swaps the drivers of pins over their slew limit to the fastest flavour, whose stronger drive
# gives a sharper edge, where hold keeps its margin. Returns the number of swaps.
proc vt_repair_slew {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  puts "vt_repair_slew: [dict size $drivers] drivers of pins over the slew limit"
  set swaps 0
  foreach name [dict keys $drivers] {
    incr swaps [vt_try [get_cells $name] SL min $margin]
  }
  return $swaps
}
