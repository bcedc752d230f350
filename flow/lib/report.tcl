source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SDMX_STAGE).odb
utl::redirectStringBegin
read_sdc $::env(SDMX_SDC)
set sdc_messages [utl::redirectStringEnd]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# cells, area and supplies
set used 0.0
set cells 0
set taps 0
set flops 0
set macros {}
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
  }
}

# macro overlaps
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend problems "macros overlap at [$first xMin] [$first yMin]"
    }
  }
}

# supply grid, once every cell stands on a row
if {$::env(SDMX_STAGE) eq "3_place"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net}]} {
      lappend problems "$net grid does not reach every supply pin"
    }
  }
}

# constraints
# A constraint whose object matches nothing is reported by the reader as a warning only.
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend problems "read_sdc: $line"
  }
}
# check_setup lists each finding as a line "Warning: There is/are N <what>." followed by the
# objects, one a line indented by two spaces. Every unconstrained endpoint, unclocked pin and
# missing clock is a problem, except the endpoints named in the file that SDMX_EXCEPTED_ENDS
# gives (one name a line, # starts a comment); an excepted name that is not listed is one too.
set excepted [dict create]
if {[info exists ::env(SDMX_EXCEPTED_ENDS)] && $::env(SDMX_EXCEPTED_ENDS) ne ""} {
  set stream [open $::env(SDMX_EXCEPTED_ENDS)]
  foreach line [split [read $stream] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      dict set excepted $line 0
    }
  }
  close $stream
}
sta::with_output_to_variable setup_text {check_setup -verbose}
set finding ""
set flagged 0
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.+)\.$} $line -> finding]} {
    set flagged [regexp {unconstrained|unclocked|no clock} $finding]
    if {$flagged && ![string match "*unconstrained endpoint*" $finding]} {
      lappend problems "check_setup: $line"
    }
    continue
  }
  if {[regexp {^  (\S.*)$} $line -> object] && $finding ne ""} {
    if {!$flagged} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $finding] && [dict exists $excepted $object]} {
      dict incr excepted $object
    } elseif {[string match "*unconstrained endpoint*" $finding]} {
      lappend problems "check_setup: unconstrained endpoint $object"
    }
    continue
  }
  lappend problems "check_setup: unparsed line: $line"
}
set excepted_seen 0
dict for {object seen} $excepted {
  if {$seen} {
    incr excepted_seen
  } else {
    lappend problems "excepted end $object is not an unconstrained endpoint"
  }
}

set report [open $::env(SDMX_REPORT).txt w]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $report [format "stage                %s" $::env(SDMX_STAGE)]
puts $report [format "setup WNS            %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS            %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "setup failing ends   %d" [sta::endpoint_violation_count max]]
puts $report [format "hold WNS, ideal      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "core                 %.1f x %.1f um" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "utilization          %.1f %%" [expr {100.0 * $used / $core_area}]]
puts $report [format "cells                %d (%d flops, %d taps aside)" $cells $flops $taps]
foreach flavour {L R SL} {
  puts $report [format "%-4s VT cells         %d (%.1f %%)" $flavour $flavours($flavour) \
    [expr {100.0 * $flavours($flavour) / $cells}]]
}
if {[dict size $excepted]} {
  puts $report [format "excepted ends        %d of %d named in %s" $excepted_seen [dict size $excepted] \
    [file tail $::env(SDMX_EXCEPTED_ENDS)]]
}
foreach problem $problems {
  puts $report "problem              $problem"
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(SDMX_REPORT).paths.txt

save_image -width 900 -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  $::env(SDMX_REPORT).png

# Unconstrained endpoints, unclocked pins, constraints that match nothing, overlapping macros or an
# open supply pin stop the flow here.
if {[llength $problems]} {
  utl::error FLW 910 "[llength $problems] problems, see $::env(SDMX_REPORT).txt"
}
