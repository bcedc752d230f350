# The partitions become blocks again (see route_prepare.tcl) before the database is written.
foreach master $::sdmx_partition_masters {
  $master setType BLOCK
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] in {sdmx_slice sdmx_lookup} && ![$master isBlock]} {
      utl::error FLW 932 "[$master getName] is not a block after the global route"
    }
  }
}
source $::env(SDMX_ROOT)/flow/lib/route_parasitics.tcl
