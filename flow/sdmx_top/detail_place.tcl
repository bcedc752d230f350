source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_4_place_resized.odb 2_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# regions
# The fenced regions served global placement. With them, the repeaters moved off the lookup
# partition overfill the strips along its edges (a legalizer that may move cells 54 um raised
# the wire length by 27%), and check_placement stops with a range error (vector index 1024 of
# 605), which the tree and route stages call too. They are removed, so that legalization can
# use the rows of the channels beside the lookup.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

detailed_placement
optimize_mirroring
check_placement -verbose

source_step_tcl POST DETAIL_PLACE
orfs_write_db $::env(RESULTS_DIR)/3_5_place_dp.odb
