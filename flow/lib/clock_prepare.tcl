# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5, at 19.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree whose arrival differs from the flops' by
# up to 100 ps. Their clock pins are detached here and hung on the register tree after it is
# built, in sram_clocks.tcl.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}
