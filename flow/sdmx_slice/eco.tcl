# Edits of the scripted ECO on the routed partition, sourced by flow/lib/eco.tcl.
# slice-signoff-3 left setup -11.1 ps at SS on two paths from u_n2h_buf.fifo_rd[1], hold -4.2 ps
# at FF on seven paths from the input upl_tx_tready, and nine pins over the slew limit at SS (up
# to 0.403 ns, the N2H gates that drive repeaters about 100 um away). Every edit is a
# threshold-voltage swap (flow/lib/vt_swap.tcl), so no wire changes. The targets leave margin
# for the difference between the flow's parasitics and sign-off's (hold read -1.6 ps here and
# -4.2 ps in sign-off).
vt_repair hold 10 25
vt_repair_slew 10
vt_repair setup 20 10

# upl_tx_tready hold
# The input buffer input421 is the last cell of these paths that is not R. After the swap its
# setup path to upl_tx_tuser keeps 12.6 ps here and 20.0 ps in sign-off (slice-signoff-6), so a
# 10 ps margin is enough.
vt_repair hold 10 10

# The swap gains 2.8 ps at FF, so the two leaf buffers of the seven flops go to SL and clock
# them 2.9 ps earlier. Their 39 flops keep at least 36 ps of setup at SS.
foreach buffer {clkbuf_leaf_279_clk_regs clkbuf_leaf_280_clk_regs} {
  replace_cell [get_cells $buffer] BUFx24_ASAP7_75t_SL
}
