read_db $::env(SDMX_SCAN_DATABASE)
set block [ord::get_db_block]
set out $::env(SDMX_SCAN_OUT)

# Nets reached from a net through buffers and inverters, each with the number of inversions
# on the way, so that repair and hold buffers (HB*) on a chain are followed.
proc reached_nets {net} {
  set reached [dict create $net 0]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL" || [dict exists $reached $next]} {
        continue
      }
      dict set reached $next [expr {[dict get $reached $current] + [string match *INV $kind]}]
      lappend queue $next
    }
  }
  return $reached
}

# partition chains
# A chain of the top passes through a partition macro from its scan_in pin to the scan_out pin
# of the same index, with the length and polarity of that partition's own trace.
set partition_chains [dict create]
if {[info exists ::env(SDMX_SCAN_PARTITIONS)]} {
  foreach {master file} $::env(SDMX_SCAN_PARTITIONS) {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[llength $line] == 3} {
        lassign $line chain length invert
        dict set partition_chains $master $chain [list $length $invert]
      }
    }
    close $stream
  }
}

# chain trace
# Scan flops are entered at SI and plain flops (the top's scan pipeline) at D. Both leave at QN.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set chains [open $out/chains.txt w]
set members [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set stages {}
  set scan_flops {}
  set length 0
  set inversions 0
  set ends 0
  set segments {}
  set run 0
  set mixed 0
  while {$net ne "NULL"} {
    set next ""
    dict for {candidate parity} [reached_nets $net] {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          set step [list $inst QN 1 [expr {$parity + 1}] scan]
        } elseif {$pin eq "D" && [string match DFFHQN* [$master getName]]} {
          set step [list $inst QN 1 [expr {$parity + 1}] "plain flop"]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
          if {![dict exists $partition_chains [$master getName] $inner]} {
            puts "FAIL  chain $chain enters [$inst getName]/$pin, whose chain is not known"
            exit 1
          }
          lassign [dict get $partition_chains [$master getName] $inner] inner_length inner_invert
          set step [list $inst "scan_out\[$inner\]" $inner_length [expr {$parity + $inner_invert}] \
            "[$inst getName] chain $inner ($inner_length)"]
        } else {
          continue
        }
        set next $step
      }
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ends 1
          set inversions [expr {$inversions + $parity}]
        }
      }
    }
    if {$next eq "" || [lsearch -exact $stages [lindex $next 0]] >= 0} {
      break
    }
    lassign $next inst output stage_length stage_inversions kind
    lappend stages $inst
    incr length $stage_length
    incr inversions $stage_inversions
    if {$kind eq "scan"} {
      lappend scan_flops $inst
      incr run
    } else {
      if {$run > 0} {
        lappend segments "$run scan flops"
      }
      lappend segments $kind
      set run 0
      set mixed 1
    }
    set net [[$inst findITerm $output] getNet]
  }
  if {!$ends} {
    puts "FAIL  chain $chain does not reach scan_out\[$chain\] after $length flops"
    exit 1
  }
  dict set members $chain $scan_flops
  puts $chains "$chain $length [expr {$inversions % 2}]"
  set line "chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
  if {$run > 0} {
    lappend segments "$run scan flops"
  }
  if {$mixed} {
    append line " ([join $segments {, }])"
  }
  puts $line
}
close $chains

# A damaged copy skips the middle scan flop of the chain given in SDMX_SCAN_DAMAGE, which
# shortens it by one and flips its polarity, to show that the simulation catches a broken chain.
if {[info exists ::env(SDMX_SCAN_DAMAGE)]} {
  set stages [dict get $members $::env(SDMX_SCAN_DAMAGE)]
  set middle [expr {[llength $stages] / 2}]
  set skipped [lindex $stages [expr {$middle - 1}]]
  set victim [lindex $stages $middle]
  set bypass [[$skipped findITerm SI] getNet]
  [$victim findITerm SI] disconnect
  [$victim findITerm SI] connect $bypass
  puts "note  damaged: [$victim getName]/SI takes the scan input of [$skipped getName]"
}

# Taps, fillers and decaps have no model and no logic.
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $out/netlist.v
