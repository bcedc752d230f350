set level $::env(SDMX_HANDOFF_LEVEL)
set mode $::env(SDMX_HANDOFF_MODE)
set corner $::env(SDMX_CORNER)
set out $::env(SDMX_HANDOFF_OUT)
set work $::env(SDMX_HANDOFF_WORK)
set sdc $out/${level}_$mode.sdc
set failed 0

proc result {ok item text} {
  global failed
  puts [format "%-5s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    set failed 1
  }
}

set libraries [dict create slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES)]
set libraries [concat [dict get $libraries $corner] $::env(SRAM_LIBS)]
foreach partition $::env(SDMX_HANDOFF_PARTITIONS) {
  lappend libraries [file dirname $out]/$partition/${partition}_$corner.lib
}
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $out/$level.v
link_design $level
read_spef $out/${level}_$corner.spef

# The damaged copy loses every constraint of the first port that has an input delay.
set file [open $sdc]
set text [read $file]
close $file
if {[info exists ::env(SDMX_HANDOFF_DAMAGE)]} {
  regexp -line {^set_input_delay .*\[get_ports (\{[^\}]*\})\]$} $text -> port
  set kept {}
  foreach line [split $text \n] {
    if {[string first "\[get_ports $port\]" $line] < 0} {
      lappend kept $line
    }
  }
  set text [join $kept \n]
  set sdc $work/${level}_${mode}_damaged.sdc
  set file [open $sdc w]
  puts $file $text
  close $file
}
read_sdc $sdc

# every object that the SDC names
set missing {}
set names 0
foreach {match kind pattern} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks|lib_cells) \{([^\}]*)\}\]} $text] {
  incr names
  if {[llength [get_$kind -quiet $pattern]] == 0} {
    lappend missing "$kind $pattern"
  }
}
result [expr {$names > 0 && [llength $missing] == 0}] objects \
  "$names names, [llength $missing] matching nothing [lrange $missing 0 4]"

# ports, against the flow SDC on the database
set file [open $work/${level}_$mode.reference]
set reference [read $file]
close $file
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_input_delay }
set found [lsort [split [string trim $setup] \n]]
set extra {}
foreach line $found {
  if {[string match "Warning:*" $line]} {
    continue
  }
  if {$line ni [dict get $reference check_setup]} {
    lappend extra [string trim $line]
  }
}
result [expr {[llength $extra] == 0}] ports \
  "[llength [get_ports *]] ports, [llength $extra] unconstrained that the flow SDC constrains [lrange $extra 0 4]"

# timing, against the flow SDC on the database
foreach {side check} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set flow [dict get $reference $check $corner]
  result [expr {abs($slack - $flow) <= 0.5}] $check \
    [format "WNS %.1f ps, %.1f ps with the flow SDC on the database" $slack $flow]
}
exit $failed
