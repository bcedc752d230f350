# Route ECO edits of the slice layout built at commit 3e108e1 (slice-eco-13), where make eco-route
# BLOCK=sdmx_slice runs them as flow/sdmx_slice/eco_route.tcl. They name that layout's nets.

# upl_tx_tready hold
# The input reaches u_upl_tx.upl_tx_tkeep[6] through an SL gate that also drives setup paths,
# so no threshold-voltage swap is left for it (hold -1.9 ps at FF after the eco stage, slice-eco-13).
# A delay cell goes in front of the flop's D pin alone.
insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins {u_upl_tx.upl_tx_tkeep[6]$_DFFE_PP_/D}] \
  -buffer_name eco_hold_tkeep6 -net_name eco_hold_tkeep6_net

# load of wire10907
# After placement wire10907 carried port_data[47] to both _76873_/C1 and the scan_out[1] buffers.
# The clock step's restitch (flow/lib/scan_order.tcl) moved wire10907's input to chain 1's new
# last flop, port_data[13], and C1 went with it (slice-signoff-8, equivalence: hdr_da[0][7],
# hdr_da[1][7] and wr_data[47]). Only C1 goes back on port_data[47]'s output: moving the buffer
# took scan_out[1] with it and cut the chain's last three flops off (scan-final-slice-1).
set block [ord::get_db_block]
set load [[$block findInst _76873_] findITerm C1]
set source [[[$block findInst {u_host_rx.port_data\[47\]$_DFF_P_}] findITerm QN] getNet]
if {[[$load getNet] getName] ne "net10904" || [$source getName] ne "_15638_"} {
  utl::error FLW 941 "_76873_/C1 or port_data\[47\] is not where the restitch left them"
}
$load disconnect
$load connect $source

# edge strips
# The floorplan's M2 to M4 blockages beside the edge SRAMs only steer the router. Three SRAM
# output pins at the strips' ends left routed wires closer to a blockage than the M4 spacing
# (slice-signoff-8, routing), where no metal is. The routed layout keeps no blockage there.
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

# corner spacing at the delay cell
# Routed alone, the delay cell's output net met net10368 at an M3 corner closer than the rule
# allows (slice-signoff-10, routing), which the router working on the changed nets did not
# report. net10368 is routed again with the changed nets.
set neighbour [$block findNet net10368]
if {$neighbour eq "NULL" || [$neighbour getWire] eq "NULL"} {
  utl::error FLW 943 "net10368 has no wire to route again"
}
odb::dbWire_destroy [$neighbour getWire]
