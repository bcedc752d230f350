# test-mode tree
buffer_held_input test_mode

# port register clock
# u_pipe_w.bank_ce[3] sits on the top-edge leaf clknet_leaf_53_clk_regs, whose buffer sees a slow
# input edge and a dummy load. A small buffer of its own on the same trunk net clocks it about
# 15 ps earlier. Much earlier would eat the 50 ps hold time of the bank's SRAM enable.
set register [$block findInst {u_pipe_w.bank_ce\[3\]$_SDFF_PN0_}]
set leaf [$block findInst clkbuf_leaf_53_clk_regs]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] clkbuf_eco_bank_ce_w3]
$buffer setLocation {*}[$leaf getLocation]
$buffer setPlacementStatus PLACED
set clock_net [odb::dbNet_create $block clknet_eco_bank_ce_w3]
$clock_net setSigType CLOCK
[$buffer findITerm A] connect [[$leaf findITerm A] getNet]
[$buffer findITerm Y] connect $clock_net
[$register findITerm CLK] disconnect
[$register findITerm CLK] connect $clock_net

# pin access
# With the routed wires around it in place, u_pipe_e.g_queue[3].u_queue.g_entry[3].value[87]/SE
# has no access point, so its scan-enable net is routed again too.
lappend reroute_nets net6313
