set ::clock_tree_built 1
source $::env(SDMX_FLOW_SDC)
