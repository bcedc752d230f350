# The global routes are not kept in the database, so the route is made again to draw the
# router's congestion map. The partitions read as full, since their views block M1 to M6.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(SDMX_BLOCK)/route_prepare.tcl
global_route {*}$::env(SDMX_GRT_ARGS)
foreach master $::sdmx_partition_masters {
  $master setType BLOCK
}

set picture $::env(SDMX_PICTURE)
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  save_image -width 1200 $picture
" false
