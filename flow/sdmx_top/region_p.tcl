# Region P's clock, balanced on the global route (design review P13).
#
# Region P's scan pipeline flops hang on a trunk of their own from the clock port, and the
# regions' registers behind the root tree, whose wire runs from the west edge round the lookup
# partition. The tree builder balanced the two on placement parasitics, where that wire took
# 0.22 ns at SS; routed, it took 0.63 ns, so region P's flops saw the clock 408 ps before the
# regions' registers (top-signoff-9). The global route knows the wire's detours, so the trunk's
# delay chain is set here: buffers are added to it, or taken from it, until region P's mean
# arrival at SS is within half a buffer of the target.
#
# The target is the other registers' mean times SDMX_CLOCK_ROUTE_GROWTH. On the same tree, the
# detailed route and extraction put the other registers 11.5% later than the global route's
# parasitics did (1,072 ps on top-grt-15, 1,195 ps on top-final-3 with sign-off's extraction),
# since their branches run long wires through the regions and channels, while region P's chain of
# abutting buffers beside the clock port came out 14 ps earlier (725 and 711 ps at its last
# buffer). The stage report after the detailed route shows what is left.
source /opt/signoff/sdc.tcl

namespace eval region_p {
  variable block [ord::get_db_block]

  # the flops below the region P trunk, by their clock pins' instances
  proc sinks {} {
    variable block
    set found {}
    set nets [list [[[$block findInst clkbuf_regs_0_clk_core] findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          dict set found [$inst getName] 1
        }
      }
    }
    return $found
  }

  # mean SS arrival, in ps, of region P's flops and of every other clk_core register
  proc means {inside} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set p {}
    set rest {}
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [dict get $corners slow]]
      if {[dict exists $inside [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        lappend p $time
      } else {
        lappend rest $time
      }
    }
    return [list [expr {[tcl::mathop::+ {*}$p] / [llength $p]}] [llength $p] \
      [expr {[tcl::mathop::+ {*}$rest] / [llength $rest]}] [llength $rest]]
  }

  # the trunk's delay buffers, from the port's net toward the region's tree
  proc chain {} {
    variable block
    set chain {}
    set net [[[$block findInst clkbuf_regs_0_clk_core] findITerm A] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      set chain [linsert $chain 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
  }

  proc stage_delay {chain} {
    set from [::clock_arrival::at_vertex [lindex [[get_pins [[lindex $chain 0] getName]/A] vertices] 0] rise]
    set to [::clock_arrival::at_vertex [lindex [[get_pins [[lindex $chain end] getName]/Y] vertices] 0] rise]
    return [expr {([sta::time_sta_ui [dict get $to clk_core slow]] - [sta::time_sta_ui [dict get $from clk_core slow]]) \
      / [llength $chain]}]
  }

  # Adds count buffers at the chain's port end, beside its first buffer.
  proc add {chain count} {
    variable block
    set first [lindex $chain 0]
    set master [$first getMaster]
    lassign [$first getLocation] x y
    set input [[$first findITerm A] getNet]
    set sink [$first findITerm A]
    $sink disconnect
    set net $input
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master delaybuf_p${i}_clk_core]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block delaynet_p${i}_clk_core]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
    }
    $sink connect $net
  }

  # Takes count buffers from the chain's port end.
  proc remove {chain count} {
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $inst
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
    }
  }

  # reroute 0 leaves the global route alone, for a probe on placement parasitics
  proc balance {{reroute 1}} {
    set inside [sinks]
    lassign [means $inside] p_mean p_count rest_mean rest_count
    set chain [chain]
    set stage [stage_delay $chain]
    puts [format "region P: %d flops at %.1f ps, %d other registers at %.1f ps (SS), %d delay buffers of %.1f ps" \
      $p_count $p_mean $rest_count $rest_mean [llength $chain] $stage]
    puts [format "region P: target %.1f ps, the other registers' mean times %.3f" \
      [expr {$rest_mean * $::env(SDMX_CLOCK_ROUTE_GROWTH)}] $::env(SDMX_CLOCK_ROUTE_GROWTH)]
    # The detailed route adds to the regions' arrival and not to the chain's (see the head).
    set growth $::env(SDMX_CLOCK_ROUTE_GROWTH)
    set count [expr {round(($rest_mean * $growth - $p_mean) / $stage)}]
    if {$count > [llength $chain] * 2 || -$count >= [llength $chain]} {
      utl::error FLW 932 "region P would need $count delay buffers on a chain of [llength $chain]"
    }
    if {$count == 0} {
      return
    }
    if {$reroute} {
      global_route -start_incremental
    }
    if {$count > 0} {
      add $chain $count
    } else {
      remove $chain [expr {-$count}]
    }
    # The legalizer reads the partitions as blocks, and the global route as core cells
    # (route_prepare.tcl).
    foreach master $::sdmx_partition_masters {
      $master setType BLOCK
    }
    detailed_placement
    check_placement -verbose
    foreach master $::sdmx_partition_masters {
      $master setType CORE
    }
    if {$reroute} {
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
    lassign [means $inside] p_mean p_count rest_mean rest_count
    puts [format "region P: %+d delay buffers, flops at %.1f ps, other registers at %.1f ps (SS)" \
      $count $p_mean $rest_mean]
  }
}
