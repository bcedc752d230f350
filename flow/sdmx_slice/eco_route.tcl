# upl_tx_tready hold
# hold13694 drives the short path from upl_tx_tready into twelve of u_upl_tx's flops. The hold
# paths of upl_tx_tuser (+0.6 ps at FF) and upl_tx_tdata[99] (+1.4 ps) run through it, while
# their setup paths start at upl_tx_tready too and meet them at the AO21s _82441_ and _68203_.
# A buffer at the D pin cost upl_tx_tuser its setup (+16.3 to -15.5 ps, slice-eco-route-8, -5.3
# ps as a BUFx2, slice-eco-route-9), and sign-off read upl_tx_tdata[99] at -2.0 ps with one
# (slice-signoff-13). One delay cell goes in front of those two gates' inputs on hold13694's net.
set hold_net [get_nets -of_objects [get_pins hold13694/Y]]
set hold_pins [get_pins -of_objects $hold_net \
  -filter "direction == input && (full_name =~ _82441_/* || full_name =~ _68203_/*)"]
if {[llength $hold_pins] != 2} {
  utl::error FLW 946 "hold13694 does not drive one input each of _82441_ and _68203_"
}
insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $hold_pins -buffer_name eco_hold_tready \
  -net_name eco_hold_tready_net

# Sign-off counts the input budget from a register about 18 ps later than the flow's mean, so
# upl_tx_tuser read -1.1 ps there at +16.5 ps here (slice-signoff-13). The three gates after the
# setup path's hold buffer become SL cells, and both ends must keep 22 ps here.
foreach {gate cell} {_82440_ AND2x2_ASAP7_75t_SL _82441_ AO21x1_ASAP7_75t_SL _82442_ AND2x2_ASAP7_75t_SL} {
  replace_cell [get_cells $gate] $cell
}
foreach end {u_upl_tx.upl_tx_tuser$_SDFFE_PN0P_/D u_upl_tx.upl_tx_tdata[99]$_DFFE_PP_/D} {
  set pin [get_pins $end]
  puts [format "hold end %s: hold %.1f ps, setup %.1f ps" $end [get_property $pin slack_min] \
    [get_property $pin slack_max]]
  if {[get_property $pin slack_max] < 22 || [get_property $pin slack_min] < 3} {
    utl::error FLW 945 "$end is left under 22 ps of setup or 3 ps of hold"
  }
}

# hold at the host lane inputs
# The eco stage's swaps left hold -3.4 ps at FF on three host_rx_tdata inputs into
# u_host_rx.port_data, whose paths already hold two delay cells and no cell left to swap
# (slice-eco-14). A delay cell goes in front of the D pin of each end under 3 ps, the margin
# between the flow's parasitics and sign-off's, and must leave 5 ps of setup.
source $::env(SDMX_FLOW)/lib/hold_cells.tcl
if {[hold_cells 3 5] == 0} {
  utl::error FLW 944 "no hold end under 3 ps to mend"
}

# net7689 slew
# place7692 (BUFx10) drives 97 loads of net7689, and sign-off read up to 0.334 ns at SS and
# 0.355 ns at FF on 33 of them (slice-signoff-13), over the flow's own estimate. The farther
# half of the loads gets a buffer of its own, placed at their centre.
set block [ord::get_db_block]
set driver [$block findInst place7692]
if {$driver eq "NULL" || [[[$driver findITerm Y] getNet] getName] ne "net7689"} {
  utl::error FLW 947 "place7692 does not drive net7689"
}
lassign [$driver getLocation] driver_x driver_y
set loads {}
foreach pin [get_pins -of_objects [get_nets net7689] -filter "direction == input"] {
  lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
  lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
}
set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
set sum_x 0
set sum_y 0
foreach load $far {
  incr sum_x [lindex $load 1]
  incr sum_y [lindex $load 2]
}
set centre [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] \
  [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]]
insert_buffer -buffer_cell BUFx10_ASAP7_75t_SL -load_pins [lmap load $far {lindex $load 3}] \
  -location $centre -buffer_name eco_slew_7689 -net_name eco_slew_7689_net
puts "net7689: [llength $loads] loads, [llength $far] moved to a buffer at $centre um"

# setup after the edits
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "setup WNS after the edits: %.1f ps" $worst]
if {$worst < 5} {
  utl::error FLW 948 "the edits leave setup at [format %.1f $worst] ps"
}

# edge strips
# The floorplan's M2 to M4 blockages beside the edge SRAMs only steer the router. Three SRAM
# output pins at the strips' ends left routed wires closer to a blockage than the M4 spacing
# (slice-drt-4), where no metal is. The routed layout keeps no blockage there.
set block [ord::get_db_block]
set removed 0
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] in {M2 M3 M4}
      && ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 18} {
  utl::error FLW 942 "$removed edge strip blockages found, 18 expected"
}
