# scan input hold
# The rebuilt lookup's eco stage left hold -2.1 ps at FF from scan_in[0] into the scan input of
# u_pipe_w.g_queue[0].u_queue.in_entry[4] (-2.0 ps in lookup-signoff-8), a path of one delay cell
# that has no cell left to swap. A delay cell goes in front of each end under 3 ps of hold, the
# margin between the flow's parasitics and sign-off's, and must leave 5 ps of setup.
# The port budgets count from a register that the SDC picks when it is read, here before the
# parasitics, so it is read again on them, and they after it, as in the stage report.
read_sdc $::env(SDMX_CLOCKED_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $::env(SDMX_ECO_ROUTE_INPUT)].spef
}
source $::env(SDMX_FLOW)/lib/hold_cells.tcl
if {[hold_cells 3 5] == 0} {
  utl::error FLW 944 "no hold end under 3 ps to mend"
}
