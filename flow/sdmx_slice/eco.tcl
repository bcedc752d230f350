# Edits of the scripted ECO on the routed partition, sourced by flow/lib/eco.tcl.
# slice-signoff-3 left setup -11.1 ps at SS on two paths from u_n2h_buf.fifo_rd[1], hold -4.2 ps
# at FF on seven paths from the input upl_tx_tready, and nine pins over the slew limit at SS (up
# to 0.403 ns, the N2H gates that drive repeaters about 100 um away). Every edit is a
# threshold-voltage swap (flow/lib/vt_swap.tcl), so no wire changes. The targets leave margin
# for the difference between the flow's parasitics and sign-off's (hold read -1.6 ps here and
# -4.2 ps in sign-off). The rebuilt slice's route (slice-drt-1) left setup -21.2 ps at SS on 13
# ends and hold -4.3 ps at FF on one, from upl_tx_tready again.
vt_repair hold 10 25
vt_repair_slew 10
vt_repair setup 20 10

# upl_tx_tready hold
# After the setup swaps the hold ends are repaired once more, with a 10 ps margin: on the previous
# layout that left the input's setup path 12.6 ps here and 20.0 ps in sign-off (slice-signoff-6).
vt_repair hold 10 10
