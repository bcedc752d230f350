# Region P's clock, trimmed on the global route (design review P13).
#
# Region P's scan pipeline flops hang on a buffer of their own beside the root tree's first
# buffer, at the junction of the middle channel and the channel west of the lookup partition,
# so their branch runs west through the middle channel as the regions' branches run through
# their regions, and both follow the corner as wire does. The branch is shorter than a region's:
# on the global route of top-cts-14 the flops saw the clock 61 ps before the other registers at
# SS and 52 ps at FF. Delay buffers go in front of the region's buffer until the flops' mean
# arrival at SS is within half a buffer of the other registers' mean times
# SDMX_CLOCK_ROUTE_GROWTH.
source /opt/signoff/sdc.tcl

namespace eval region_p {
  variable block [ord::get_db_block]
  variable root clkbuf_region_p_clk_core

  # the flops below region P's buffer, by their instances' names
  proc sinks {} {
    variable block
    variable root
    set found {}
    set nets [list [[[$block findInst $root] findITerm Y] getNet]]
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

  # mean arrival, in ps, of region P's flops and of every other clk_core register
  proc means {inside corner} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set p {}
    set rest {}
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [dict get $corners $corner]]
      if {[dict exists $inside [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        lappend p $time
      } else {
        lappend rest $time
      }
    }
    return [list [expr {[tcl::mathop::+ {*}$p] / [llength $p]}] [llength $p] \
      [expr {[tcl::mathop::+ {*}$rest] / [llength $rest]}] [llength $rest]]
  }

  proc report {inside label} {
    foreach corner {slow fast} {
      lassign [means $inside $corner] p_mean p_count rest_mean rest_count
      puts [format "region P %s, %s: %d flops at %.1f ps, %d other registers at %.1f ps" \
        $label $corner $p_count $p_mean $rest_count $rest_mean]
    }
  }

  # Puts count delay buffers in front of region P's buffer, beside it, numbered from first.
  proc add {first count} {
    variable block
    variable root
    set sink [[$block findInst $root] findITerm A]
    lassign [[$block findInst $root] getLocation] x y
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set net [$sink getNet]
    $sink disconnect
    for {set i $first} {$i < $first + $count} {incr i} {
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

  # Takes the first delay buffer out again, leaving its place to the legalizer.
  proc remove_first {} {
    variable block
    variable root
    set inst [$block findInst delaybuf_p0_clk_core]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set sink [[$block findInst $root] findITerm A]
    global_route -start_incremental
    $sink disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $sink connect $input
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }

  proc legalize {} {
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
  }

  # One buffer first, to measure a stage on the routed wire, then the rest.
  proc balance {} {
    set inside [sinks]
    report $inside "before"
    lassign [means $inside slow] p_mean p_count rest_mean rest_count
    set growth $::env(SDMX_CLOCK_ROUTE_GROWTH)
    set target [expr {$rest_mean * $growth}]
    puts [format "region P: target %.1f ps, the other registers' mean times %.3f" $target $growth]
    if {$target - $p_mean < 10.0} {
      return
    }

    global_route -start_incremental
    add 0 1
    legalize
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    lassign [means $inside slow] first_mean
    set stage [expr {$first_mean - $p_mean}]
    set count [expr {round(($target - $first_mean) / $stage)}]
    puts [format "region P: one delay buffer took %.1f ps, %d more to go" $stage $count]
    if {$stage <= 0.0 || $count > 8} {
      utl::error FLW 932 "region P would need $count more delay buffers of [format %.1f $stage] ps"
    }
    if {abs($target - $first_mean) > abs($target - $p_mean)} {
      remove_first
      report $inside "with the delay buffer taken out again"
      return
    }

    if {$count > 0} {
      global_route -start_incremental
      add 1 $count
      legalize
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
    }
    report $inside "after [expr {max($count, 0) + 1}] delay buffers"
  }
}
