source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SDMX_STAGE).odb
read_sdc $::env(SDMX_CLOCKED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# Routed stages are extracted. Each corner reads the SPEF on its own, since a single read_spef
# leaves fast-corner hold a few ps off.
set stage $::env(SDMX_STAGE)
proc read_parasitics {stage} {
  if {$stage in {5_route 6_final}} {
    set spef $::env(RESULTS_DIR)/6_final.spef
    if {$stage eq "5_route"} {
      set spef $::env(SDMX_REPORT).spef
      if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
      }
    }
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } elseif {$stage eq "5_1_grt"} {
    foreach corner $::env(CORNERS) {
      set spef [glob -nocomplain $::env(RESULTS_DIR)/5_1_grt_$corner.spef $::env(RESULTS_DIR)/5_1_grt.spef]
      read_spef -corner $corner [lindex $spef 0]
    }
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
# Port budgets count from the register nearest the mean clock arrival, which the SDC picks when
# it is read: read above with no parasitics, it picks by ideal wires, so it is read again on them,
# and they after it, since a load that the SDC sets is timed wrongly until they are read again.
if {$stage eq "5_route"} {
  file delete $::env(SDMX_REPORT).spef
}
read_parasitics $stage
read_sdc $::env(SDMX_CLOCKED_SDC)
read_parasitics $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SDMX_REPORT).txt w]
puts $report [format "stage                %s" $stage]

# timing per corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {side check} {max setup min hold} {
    puts $report [format "%-20s %.1f ps, TNS %.1f ps" "$check WNS, $corner" \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
puts $report [format "setup failing ends   %d" [sta::endpoint_violation_count max]]
puts $report [format "hold failing ends    %d" [sta::endpoint_violation_count min]]

# clock latency and skew
# Each register's latency is taken midway between its early and late arrival.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-20s %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" "latency, $corner" \
      [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}

# cells and area
set used 0.0
set cells 0
set buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
  }
}
set core [$block getCoreArea]
puts $report [format "utilization          %.1f %%" [expr {100.0 * $used * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
puts $report [format "cells                %d (%d buffers, %d in the clock tree)" $cells $buffers $clock_buffers]

# routing
if {$stage eq "5_1_grt"} {
  set log [open $::env(LOG_DIR)/5_1_grt.log]
  set overflow ""
  foreach line [split [read $log] "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  close $log
  puts $report [format "overflow             %s" $overflow]
}
if {$stage in {5_route 6_final}} {
  set markers 0
  set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $drc
  puts $report [format "DRC markers          %d" $markers]
}

# run time of the stage's steps
set seconds 0
foreach step $::env(SDMX_STEPS) {
  set log [open $::env(LOG_DIR)/$step.log]
  if {[regexp {Elapsed time: (?:(\d+):)?(\d+):([\d.]+)} [read $log] -> hours minutes fraction]} {
    if {$hours eq ""} {
      set hours 0
    }
    # Each field is read as decimal: Tcl takes 08 and 09 for bad octal numbers.
    set seconds [expr {$seconds + 3600 * [scan $hours %d] + 60 * [scan $minutes %d] + [scan $fraction %f]}]
  }
  close $log
}
puts $report [format "run time             %.1f min" [expr {$seconds / 60.0}]]
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(SDMX_REPORT).paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(SDMX_REPORT).paths.txt
