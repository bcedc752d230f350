# The tree builder balances the top's registers against the partitions' insertion delays, but
# it put them about 190 ps later than a partition's clock pin plus the insertion delay that the
# slow view gives (the register trunk got a chain of twenty delay buffers). Buffers are taken out
# of that chain until the top's mean register arrival at the slow corner is at least 40 ps ahead
# of the partitions' mean internal arrival. Paths from a partition register to a top register
# are the shortest across the boundary, so that side keeps the hold margin.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

proc slow_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $found clk_core slow]]
}

proc view_insertion {master} {
  set stream [open $::env(SDMX_VIEWS)/${master}_slow.lib]
  set text [read $stream]
  close $stream
  regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([\d.]+)"\)} \
    $text -> rise fall
  return [expr {($rise + $fall) / 2.0}]
}

proc partition_target {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set total [expr {$total + [slow_arrival [$inst getName]/clk] + [view_insertion [[$inst getMaster] getName]]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# delay chain on the register trunk, nearest the register tree first
set chain {}
set net [[[$block findInst clkbuf_regs_0_clk_core] findITerm A] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
    break
  }
  lappend chain [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}

set registers [mean_clock_arrival clk_core slow]
set target [expr {[partition_target] - 40.0}]
puts [format "clock: registers %.1f ps, partitions' internal registers %.1f ps, %d delay buffers on the trunk" \
  $registers [expr {$target + 40.0}] [llength $chain]]

# One buffer at a time, since a removed buffer leaves its wire behind. A removal does not always
# take the same time out: in top-cts-5 the first ten took 17 to 18 ps each and the last 118 ps,
# which left the registers 144 ps ahead (3,693 hold buffers, against 1,050 in top-cts-4 at 52 ps
# ahead). So a removal that leaves the registers further from the target than they were is undone.
set removed 0
set sink [[$block findInst clkbuf_regs_0_clk_core] findITerm A]
while {[llength $chain] && $registers > $target} {
  set inst [lindex $chain 0]
  set chain [lrange $chain 1 end]
  set master [$inst getMaster]
  set location [$inst getLocation]
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set output_name [$output getName]
  $sink disconnect
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
  $sink connect $input
  estimate_parasitics -placement
  set before $registers
  set registers [mean_clock_arrival clk_core slow]
  puts [format "clock: %s removed, registers %.1f ps" $name $registers]
  if {$target - $registers > $before - $target} {
    # undo: the buffer goes back where it was
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $sink disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $sink connect $output
    estimate_parasitics -placement
    set registers [mean_clock_arrival clk_core slow]
    puts [format "clock: %s put back, as it left the registers further from the target, registers %.1f ps" \
      $name $registers]
    break
  }
  incr removed
}
puts [format "clock: %d delay buffers removed, registers now %.1f ps, %.1f ps ahead of the partitions' registers" \
  $removed $registers [expr {$target + 40.0 - $registers}]]
