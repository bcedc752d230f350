source $::env(SDMX_FLOW)/sdc/flow.sdc

# A multicycle hold counts in the launching clock's cycles, so the clk_reg flops, whose setup
# counts ten of their own 5 ns cycles, count the hold back in theirs as well.
set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks clk_reg]
