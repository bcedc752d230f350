# Flat timing of the chip: the final netlist and parasitics of every level, linked at the top
# and timed in one session for one mode and corner. The runs of each level's sign-off give the
# netlists and the extracted parasitics. The run fails on negative setup or hold slack and on a
# driver with a net that has no parasitics, after the report is written.
set mode $::env(SDMX_FLAT_MODE)
set corner $::env(SDMX_FLAT_CORNER)
set runs [dict create top $::env(SDMX_FLAT_TOP) slice $::env(SDMX_FLAT_SLICE) lookup $::env(SDMX_FLAT_LOOKUP)]
set report $::env(SDMX_FLAT_REPORT)

proc need {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# Only this corner is loaded, as in sign-off.
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}

foreach level {slice lookup top} {
  read_verilog [need [dict get $runs $level]/layout/final.v]
}
link_design sdmx_top

# parasitics
# Each partition's SPEF is read once for every copy of it.
proc spef {run corner} {
  foreach name [dict get {slow {SS WC slow} fast {FF BC fast}} $corner] {
    if {[file exists $run/parasitics/$name.spef]} {
      return $run/parasitics/$name.spef
    }
  }
  error "no $corner SPEF in $run/parasitics"
}
read_spef [spef [dict get $runs top] $corner]
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $instance [spef [dict get $runs slice] $corner]
}
read_spef -path u_lookup [spef [dict get $runs lookup] $corner]

set ::clock_tree_built 1
read_sdc $::env(SDMX_ROOT)/flow/sdc/sdmx_top.$mode.sdc
set_propagated_clock [all_clocks]

set out [open $report w]
puts $out [format "flat timing      %s, %s corner" $mode $corner]
set failures {}
foreach {side check} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts $out [format "%-16s WNS %.1f ps, TNS %.1f ps, failing ends %d" $check $slack $total $failing]
  if {$slack < 0 || $failing > 0} {
    lappend failures [format "%s WNS %.1f ps on %d ends" $check $slack $failing]
  }
}

# Drivers without parasitics: the tree builder's dummy loads (clkload*) drive no net, so only
# those with a net are wire delay missing from the figures above.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set unannotated 0
set with_net {}
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[$pin net] ne "NULL"} {
      lappend with_net $name
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    # a port always has its net
    lappend with_net $name
  } else {
    error "flat timing: unannotated driver $name not found"
  }
}
puts $out [format "%-16s %d unannotated drivers, %d of them on a net%s" parasitics $unannotated \
  [llength $with_net] [expr {[llength $with_net] ? ": [lrange $with_net 0 9]" : ""}]]
if {[llength $with_net]} {
  lappend failures "[llength $with_net] drivers on a net without parasitics"
}
puts $out [format "%-16s %s" verdict [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]]
close $out
report_parasitic_annotation >> $report

report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

if {[llength $failures]} {
  puts "flat timing $mode $corner: FAIL: [join $failures {; }]"
  exit 1
}
puts "flat timing $mode $corner: PASS"
