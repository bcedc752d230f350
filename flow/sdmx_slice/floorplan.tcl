lassign [core_box] left bottom right top
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set n2h_bank0 [find_macro u_n2h_buf.u_bank0.*]
set n2h_bank1 [find_macro u_n2h_buf.u_bank1.*]
set h2n_bank0 [find_macro u_h2n_buf.u_bank0.*]
set h2n_bank1 [find_macro u_h2n_buf.u_bank1.*]
set svid_map [find_macro u_tables.u_svid_map.*]
set chan_table [find_macro u_tables.u_chan_table.*]
set vport_map [find_macro u_tables.u_vport_map.*]
lassign [macro_size $n2h_bank0] bank_width bank_height

# buffer channels
# Each buffer's banks face each other across a channel that holds the buffer's own logic,
# sized for it at 70% density beside the banks.
set buffer_area [expr {max([unit_area u_n2h_buf], [unit_area u_h2n_buf])}]
set channel [expr {$buffer_area / (0.7 * $bank_height) + 2 * $halo_x}]
puts [format "buffer %.0f um2, channel %.1f um" $buffer_area $channel]

# N2H banks along the south edge, H2N banks along the north edge
# The west bank of each pair is mirrored so that its pins face east into the channel.
set inner [expr {$left + $bank_width + $channel}]
place_sram $n2h_bank0 $left $bottom MY
place_sram $n2h_bank1 $inner $bottom R0
place_sram $h2n_bank0 $left [expr {$top - $bank_height}] MY
place_sram $h2n_bank1 $inner [expr {$top - $bank_height}] R0

# table column
# The tables are mirrored to face the datapath and stand back to back with the inner banks,
# close enough that their halos meet and no row is left between them. The S-VID map serves
# the uplink side and the vport map the host side. The channel table serves both, so it
# goes between them, or into the band between the bank pairs when the column is too short.
set column [expr {$inner + $bank_width + 2 * $halo_x}]
lassign [macro_size $svid_map] svid_width svid_height
set vport_height [lindex [macro_size $vport_map] 1]
set chan_height [lindex [macro_size $chan_table] 1]
place_sram $svid_map $column $bottom MY
place_sram $vport_map $column [expr {$top - $vport_height}] MY
set free [expr {$top - $bottom - $svid_height - $vport_height - 4 * $halo_y}]
if {$free >= $chan_height} {
  set chan_x $column
  set chan_y [expr {$bottom + $svid_height + 2 * $halo_y + ($free - $chan_height) / 2}]
} else {
  set chan_x $left
  set chan_y [expr {($bottom + $top - $chan_height) / 2}]
}
place_sram $chan_table $chan_x $chan_y MY
set sram_edge [expr {$column + $svid_width + $halo_x}]
puts [format "SRAMs take %.1f of %.1f um width" [expr {$sram_edge - $left}] [expr {$right - $left}]]

# edge strips
# The south and north SRAM rows stand 1.1 um from the die edge. The global router ran long
# east-west wires through that strip on M2 and M4, where the detailed route then added up to 42%
# of capacitance (0.329 ns of slew at u_n2h_buf.tdata[29] in slice-signoff-7). The strip beside
# each of these SRAMs is blocked up to M4, so that those wires cross the SRAMs on M6. It stops at
# the SRAM's own width, since the rows beside it need their rail vias at the core edge.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [list $n2h_bank0 $n2h_bank1 $h2n_bank0 $h2n_bank1 $svid_map $vport_map] {
  set box [$inst getBBox]
  if {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax]} {
    set strip [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  foreach layer {M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip
  }
}

# pins
# Uplink pins on the south edge and host pins on the north edge, spread over the whole edge.
# At the top, a north slice is crossed on M7 by its own host and uplink wires and by the south
# slice's host wires, 987 in all. Bunched in front of the datapath (92 um), they needed 10.7 M7
# tracks a micron against 15.6 before the power straps, and the global route overflowed there.
# On the east edge the lookup pins face the lookup partition, by the plan shared with it, and
# the crossbar, configuration, clock and test pins take the part below them, which faces the
# top's region below or above the lookup. Every east-edge pin is on M4, as the plan's floorplan
# gives: in the mirrored placements the tracks of M4 and M6 cannot both match the top's, and the
# top's M6 straps cross the channels that these pins face.
place_edge_pins south [expr {$left + 1}] $right {upl_rx_* upl_tx_*}
place_edge_pins north [expr {$left + 1}] $right {host_rx_* host_tx_*}

set die_top [microns [$die yMax]]
set positions [dict create]
dict for {name offset} [facing_offsets [port_names {lk_n2h_* lk_h2n_*}]] {
  dict set positions $name [expr {$die_top - $offset}]
}
place_pins_at east M4 $positions

set crossbar {xs_n2h_* xd_upl_* xd_host_* xs_h2n_*}
set control {scan_in* scan_en test_mode slice_id* rst_n cfg_req cfg_we cfg_addr* cfg_wdata* clk
  cfg_ack cfg_rdata* init_done scan_out*}
lassign $::facing_span near far
place_edge_pins east [expr {[microns [$die yMin]] + 1}] [expr {$die_top - $far - 5}] \
  [concat $crossbar $control] M4

# scan flops
source $::env(SDMX_FLOW)/lib/scan.tcl
