# Test edit of the route ECO, not a design change: one buffer after the QN output of
# u_cfg.g_counter[0].u_counter.count[31] in the lookup, whose net has about 600 ps of setup slack.
set probe_net [[ord::get_db_block] findNet _00148_]
set box [$probe_net getTermBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net _00148_ -location [list $x $y] \
  -buffer_name eco_route_probe -net_name eco_route_probe_net
