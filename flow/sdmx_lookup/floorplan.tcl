lassign [core_box] left bottom right top
set halo $::env(MACRO_ROWS_HALO_X)

# channel widths
# Each copy's banks face each other across a channel that holds its pipe. The width left
# between the four bank columns is shared by the two pipes and the middle logic (learning,
# aging and registers) in proportion to their cell area.
lassign [macro_size [find_macro u_bank_w0.*]] sram_width sram_height
set pipe_area [expr {max([unit_area u_pipe_w], [unit_area u_pipe_e])}]
set logic_area [cell_area]
set free_width [expr {$right - $left - 4 * $sram_width}]
set channel [expr {$free_width * $pipe_area / $logic_area}]
puts [format "pipe %.0f um2 of %.0f um2 logic, channel %.1f um, middle %.1f um" \
  $pipe_area $logic_area $channel [expr {$free_width - 2 * $channel}]]

# copy W
# The outer column is mirrored so that its pins face east into the channel.
set outer $left
set inner [expr {$left + $sram_width + $channel}]
place_sram [find_macro u_bank_w0.*] $outer $bottom MY
place_sram [find_macro u_bank_w1.*] $inner $bottom R0
place_sram [find_macro u_bank_w2.*] $outer [expr {$top - $sram_height}] MY
place_sram [find_macro u_bank_w3.*] $inner [expr {$top - $sram_height}] R0

# copy E
set outer [expr {$right - $sram_width}]
set inner [expr {$right - 2 * $sram_width - $channel}]
place_sram [find_macro u_bank_e0.*] $outer $bottom R0
place_sram [find_macro u_bank_e1.*] $inner $bottom MY
place_sram [find_macro u_bank_e2.*] $outer [expr {$top - $sram_height}] R0
place_sram [find_macro u_bank_e3.*] $inner [expr {$top - $sram_height}] MY

# pins
# Requesters face their slices: 0 south-west, 2 north-west, 1 south-east, 3 north-east, each
# pin at the height of its slice pin by the plan shared with the slices. The lookup straddles
# the top's middle channel, so a south requester's pin stands below the lookup's middle by
# half the channel and its distance from the slice's edge, and a north requester's above.
# Configuration, notices, clock and test face region A below, between the inner columns.
set die [[ord::get_db_block] getDieArea]
set middle [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2}]
set half_gap [expr {$::env(SDMX_GAP) / 2.0}]
foreach {requester edge side} {0 west -1 2 west 1 1 east -1 3 east 1} {
  set slice_names {}
  foreach name [port_names [list lk${requester}_n2h_* lk${requester}_h2n_*]] {
    regsub "^lk${requester}_" $name lk_ slice_name
    lappend slice_names $slice_name
  }
  set positions [dict create]
  dict for {slice_name offset} [facing_offsets $slice_names] {
    regsub {^lk_} $slice_name lk${requester}_ name
    dict set positions $name [expr {$middle + $side * ($half_gap + $offset)}]
  }
  place_pins_at $edge M4 $positions
}
place_edge_pins south [expr {$left + 2 * $sram_width + $channel + $halo}] \
  [expr {$right - 2 * $sram_width - $channel - $halo}] \
  {scan_in* scan_en test_mode rst_n cfg_req cfg_we cfg_addr* cfg_wdata* clk
    cfg_ack cfg_rdata* init_done ntc_valid ntc_data* scan_out*}

# scan flops
source $::env(SDMX_FLOW)/lib/scan.tcl
