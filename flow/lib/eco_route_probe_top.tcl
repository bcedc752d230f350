# Test edit of the route ECO at the top, not a design change: one buffer after the QN output of
# u_core_regs.cfg_req[4].
set probe_net [[ord::get_db_block] findNet _00022_]
set box [$probe_net getTermBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net _00022_ -location [list $x $y] \
  -buffer_name eco_route_probe -net_name eco_route_probe_net
