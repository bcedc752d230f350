set ::clock_tree_built 1
source $::env(SDMX_FLOW_SDC)

# The flow leaves scan_en free, so its paths to the clk_reg flops take the bound of the
# clk_core to clk_reg crossings. scan_en switches only under the 10 ns shift clock.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk_reg]
