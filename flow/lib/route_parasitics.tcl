# The global routes are not kept in the database, so the stage report reads their parasitics
# from this file.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
