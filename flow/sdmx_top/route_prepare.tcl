# Global route of the top: crossing wires over the partitions.
#
# The partitions' views block M1 to M6 and leave M7 free, but the global router also takes away
# the layer above a hardened block's topmost obstruction: on this floorplan it gave M7 no
# capacity over any partition (runs/top-route), so every wire between regions A and B overflowed.
# A probe with one lookup view in an empty die showed M7 free over the block when its class
# was CORE, and M1 to M6 still blocked. The partitions are read as core cells for the global
# route only; route_restore.tcl makes them blocks again before the database and the guides'
# users see them. The detailed router reads the views' own obstructions.
set ::sdmx_partition_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      $master setType CORE
      lappend ::sdmx_partition_masters $master
    }
  }
}
if {[llength $::sdmx_partition_masters] != 2} {
  utl::error FLW 931 "[llength $::sdmx_partition_masters] partition masters found, 2 expected"
}

# M7 carries only straight wires over the partitions, with no pin or via between their ends, so
# it keeps 10% of its tracks in reserve in place of the platform's 25%.
set_global_routing_layer_adjustment M7 0.10

# The router drops the clock tree's double-spacing rule from a congested net one at a time and
# starts its extra iterations over for each (it was on its second round after 11 iterations in
# top-grt-4), so the 58 clock nets route at the default rule from the start.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route: non-default rule cleared on $cleared clock nets"

