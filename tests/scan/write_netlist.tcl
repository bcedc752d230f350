read_db $::env(SDMX_SCAN_DATABASE)
set block [ord::get_db_block]
set out $::env(SDMX_SCAN_OUT)

# Nets reached from a net through buffers and inverters, each with the number of inversions
# on the way, so that repair buffers on a chain are followed.
proc reached_nets {net} {
  set reached [dict create $net 0]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master -> kind]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL" || [dict exists $reached $next]} {
        continue
      }
      dict set reached $next [expr {[dict get $reached $current] + ($kind eq "INV")}]
      lappend queue $next
    }
  }
  return $reached
}

# chain trace
set chains [open $out/chains.txt w]
set members [dict create]
for {set chain 0} {$chain < 2} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set stages {}
  set inversions 0
  set ends 0
  while {$net ne "NULL"} {
    set next ""
    set reached [reached_nets $net]
    dict for {candidate parity} $reached {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
          set inversions [expr {$inversions + $parity + 1}]
        }
      }
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ends 1
          set inversions [expr {$inversions + $parity}]
        }
      }
    }
    if {$next eq "" || [lsearch -exact $stages $next] >= 0} {
      break
    }
    lappend stages $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ends} {
    puts "FAIL  chain $chain does not reach scan_out\[$chain\] after [llength $stages] flops"
    exit 1
  }
  dict set members $chain $stages
  puts $chains "$chain [llength $stages] [expr {$inversions % 2}]"
  puts "chain $chain: [llength $stages] flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $chains

# A damaged copy skips the middle flop of chain 0, which shortens it by one and flips its
# polarity, to show that the simulation catches a broken chain.
if {[info exists ::env(SDMX_SCAN_DAMAGE)]} {
  set stages [dict get $members 0]
  set middle [expr {[llength $stages] / 2}]
  set skipped [lindex $stages [expr {$middle - 1}]]
  set victim [lindex $stages $middle]
  set bypass [[$skipped findITerm SI] getNet]
  [$victim findITerm SI] disconnect
  [$victim findITerm SI] connect $bypass
  puts "note  damaged: [$victim getName]/SI takes the scan input of [$skipped getName]"
}

# Tap cells have no model and no logic.
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $out/netlist.v
