set level $::env(DESIGN_NAME)
set mode $::env(SDMX_HANDOFF_MODE)
set out $::env(SDMX_HANDOFF_OUT)
set work $::env(SDMX_HANDOFF_WORK)
set corners {slow typical fast}

# All three corners are loaded, so that the reference register is the one nearest the mean
# clock arrival at every corner and one SDC serves them all.
define_corners {*}$corners
set libraries [dict create \
  slow [concat $::env(WC_NLDM_LIB_FILES) $::env(SRAM_LIBS)] \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(SRAM_LIBS)] \
  fast [concat $::env(BC_NLDM_LIB_FILES) $::env(SRAM_LIBS)]]
suppress_message STA 1212
foreach corner $corners {
  foreach partition $::env(SDMX_HANDOFF_PARTITIONS) {
    dict lappend libraries $corner [file dirname $out]/$partition/${partition}_$corner.lib
  }
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SDMX_HANDOFF_DATABASE)
foreach corner $corners {
  read_spef -corner $corner $out/${level}_$corner.spef
}

set ::clock_tree_built 1
set flow_sdc $::env(SDMX_FLOW)/sdc/$level.$mode.sdc
read_sdc $flow_sdc

# reference registers
set header [list "Written by make handoff (flow/lib/handoff_sdc.tcl) from flow/sdc/[file tail $flow_sdc]." \
  "Times are in ps and capacitances in fF. Port budgets count from the clock pin of one register," \
  "the one nearest the mean clock arrival of the registers at every corner (arrivals in ps):"]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($name)
  lassign [::clock_arrival::measure [lindex [split $name ,] 0]] clock arrivals means
  set line [format "  %-9s %s" $clock [sta::get_full_name $pin]]
  foreach corner $corners {
    append line [format "  %s %.1f, mean %.1f" $corner [sta::time_sta_ui [dict get $arrivals $pin $corner]] \
      [sta::time_sta_ui [dict get $means $corner]]]
  }
  lappend header $line
}

write_sdc -no_timestamp -digits 4 $work/${level}_$mode.written.sdc
set written [open $work/${level}_$mode.written.sdc]
set body [read $written]
close $written
set sdc [open $out/${level}_$mode.sdc w]
foreach line $header {
  puts $sdc "# $line"
}
puts -nonewline $sdc $body
close $sdc

# reference for the read-back check
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_input_delay }
set reference [dict create check_setup [lsort [lrange [split [string trim $setup] \n] 0 end]]]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  dict set reference setup $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  dict set reference hold $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
}
set file [open $work/${level}_$mode.reference w]
puts $file $reference
close $file
puts [join $header \n]
puts $reference
