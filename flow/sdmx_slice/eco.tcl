# test-mode tree
buffer_held_input test_mode

# long routed wires
# Eight NOR2x1 gates of the N2H data path drive repeaters about 100 um away, and place7728
# (BUFx10) has 79 loads. Both are upsized.
foreach gate {_54154_ _54321_ _54415_ _54432_ _54657_ _54845_ _55132_ _55184_} {
  replace_cell $gate NOR2x2_ASAP7_75t_R
}
replace_cell place7728 BUFx16f_ASAP7_75t_L

# Ten hold buffers of the H2N gather path drive 55 um to their inverters, which no HB cell does
# within the slew limit. A BUFx2 beside each takes over the wire.
set dbu [$block getDbUnitsPerMicron]
foreach name {hold12411 hold12451 hold12499 hold12543 hold12571 hold12656 hold12778 hold13151 hold13155 hold13175} {
  lassign [[$block findInst $name] getLocation] x y
  insert_buffer -net [get_nets -of_objects [get_pins $name/Y]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name ${name}_drive -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# N2H select flop
# u_n2h_buf.fifo_rd[1] drives nine loads from an SDFHx1, 24 ps short of the cycle at SS.
replace_cell {u_n2h_buf.fifo_rd[1]$_SDFFE_PN0P_} SDFHx4_ASAP7_75t_L
