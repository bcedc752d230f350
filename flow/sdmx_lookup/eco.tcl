# Edits of the scripted ECO on the routed partition, sourced by flow/lib/eco.tcl.
# lookup-signoff-3 left setup -7.4 ps at SS on six paths from the input lk3_n2h_req_tag[0], which
# the flow's parasitics read as +2.5 ps, and hold -3.3 ps at FF on one scan path. Every edit is
# a threshold-voltage swap (flow/lib/vt_swap.tcl), so no wire changes; the setup target leaves
# room for the 10 ps between the flow's parasitics and sign-off's. The rebuilt lookup left seven
# loads of net4052, a BUFx5 with 62 of them, at 0.323 ns of slew at SS (lookup-signoff-8), which
# the flow reads the same; their drivers take the fastest flavour.
vt_repair hold 10 40
vt_repair_slew 10
vt_repair setup 20 10
