Slice outline from trial synthesis
==================================

The first placement of the slice (slice-place-1) read 51.5% utilization against the 48% that
the outline was derived for.
The outline script took the cell area of the synthesized netlist, in which every flip-flop is a
``DFFHQNx1``, but the flow then swaps each one for the larger ``SDFHx1`` scan flop.
About 15,800 flops grew the area by about 3.5 points.

The outline script now counts each flop at the size of its scan flop.
The second run (slice-place-2) read 47.9% at the floorplan and 48.2% after repair, with the
aspect ratio at 1.50.

============================= =================== ===================
figure                        slice-place-1       slice-place-2
============================= =================== ===================
core                          224.8 x 150.1 um    232.9 x 155.5 um
utilization, placed           51.5%               48.2%
setup WNS                     +84.1 ps (global)   +58.5 ps (detailed)
cells, taps aside             52,360              53,098
============================= =================== ===================

The slice holds about 53,000 cells against the plan's estimate of 19,000, so the outline is
about 233 x 156 um rather than 185 x 123 um.
The two frame buffers (about 7,400 cells each, mostly the prefetch and descriptor flops) and the
two 16-beat destination FIFOs take most of it.
The SRAMs take 141 um of the 233 um width, because the buffer channels are sized for the
buffer logic at 70% density.

Not checked in this run: clock tree, routing, IR drop.

Spare cells, scan port buffers and edge strips
----------------------------------------------

The sign-off run slice-signoff-7 left two electrical items open besides the drop, which
slice-power treats:

::

  fail slew/func/SS: 1 pins over; worst u_n2h_buf.tdata[29]$_DFF_P_/D 0.3293 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The slew pin is the end of a 141 um net (``net7572``, a BUFx3 at x = 77 um to the flop at 218 um).
At global route (slice-grt-p8) it read 192.5 ps on 29.3 fF of wire, and on the routed database
345.8 ps on 41.5 fF before the swaps of slice-eco-11.
Its route guide ran on M4 in the strip between the die edge and the south SRAM row (y = 0 to
0.57 um), where the two gcell rows held 31 long M4 guides and 40 long M2 guides, and the detailed
route added coupling that the estimate does not see.
Over all pins that read more than 230 ps at global route, the routed slew was 1.06 times the
estimate at the median, 1.19 times at the 90th percentile and 1.47 times at most, and the flow
repaired to the limit itself, with no slew or capacitance margin.

The test ports lost their buffers in placement.
Timing-driven global placement removes the buffers behind the RTL's tied ``scan_out`` ports,
``buffer_ports`` then skips the tied outputs and the open ``scan_in`` inputs, and the stitch wires
each chain's end straight to its port.
Placement repair happened to buffer three of the four, but not ``scan_out[0]``.

The fixes are in the slice's flow:

- M2 to M4 are blocked from the die edge to each SRAM of the south and north rows, over the SRAM's
  own width, so that wires pass the SRAMs on M6 (``flow/sdmx_slice/floorplan.tcl``). A first
  version that also covered the buffer channels cut the edge rows' rail vias (check_power_grid
  failed on VSS) and was not kept.
- Repair keeps 20% of the slew and capacitance limits in hand (SLEW_MARGIN and CAP_MARGIN in
  ``flow/sdmx_slice/config.mk``).
- After the stitch, every scan port that does not meet a buffer alone gets a BUFx4 beside its pin
  (``flow/sdmx_slice/place.tcl``): ``input_scan_in_0``, ``input_scan_in_1``,
  ``output_scan_out_0`` and ``output_scan_out_1``. ``scan_en`` keeps the input buffer of
  ``buffer_ports`` and ``test_mode`` the one of the clock tree step.

Spare cells are placed after global placement and before the stitch (``flow/lib/spares.tcl``), so
that the spare flops join the chains and, through the tree, a clock leaf.
Each group holds 4 NAND2, 4 NOR2, 3 INV, 2 AOI22, 2 OAI22, 2 XOR2 and 2 BUF cells of the R
flavour, all on one tie-low cell and dont_touch, and one SDFHx1 with its data input tied.
The mix covers what the TPID change adds (a 16-bit compare against a constant, which is a tree of
two-input gates with a few inverters, a register bit with its load mux and a read-mux input, about
30 cells), and the five groups at the parser and the configuration block hold 95 gates and 4 flops.

============================ ============================================= =================
group                        placed beside                                 corner (um)
============================ ============================================= =================
``spare_tpid``               ``u_upl_rx.tpid_hit``                          164, 25
``spare_realign``            the loads of ``tpid_hit``                      165, 61
``spare_upl_rx``             the uplink receive parser's flops              154, 48
``spare_cfg``                the configuration access registers             225, 71
``spare_cfg_read``           ``cfg_rdata`` (no flop)                        227, 70
``spare_u_upl_tx``           the uplink transmit flops                      200, 20
``spare_u_host_rx``          the host receive flops                         162, 131
``spare_u_host_tx``          the host transmit flops                        204, 115
``spare_u_n2h_buf``          the N2H buffer flops                           77, 18
``spare_u_h2n_buf``          the H2N buffer flops                           117, 102
``spare_u_tables``           the table flops                                146, 91
============================ ============================================= =================

Each group is set at the flop of its unit nearest to the unit's mean position, so that a unit
split by the SRAM columns still gets a point among its own cells.
The 11 groups hold 209 gates, 11 tie cells and 10 flops.
The corners are the lower left of each group on the global route of slice-grt-2.

The flow with these changes (slice-grt-2) ran from the synthesized netlist of slice-grt-p8, which
synthesis gave again bit for bit, to global route:

===================================== ================ ==================
figure                                slice-grt-p8     slice-grt-2
===================================== ================ ==================
utilization                           51.6%            51.6%
cells                                 60,403           60,565 (230 spare)
setup WNS, SS                         -1.0 ps          +0.6 ps
hold WNS, FF                          -5.8 ps          +13.0 ps
setup WNS after the clock tree, SS    -5.9 ps (1 end)  -28.2 ps (56 ends)
overflow                              0                0
slew at SS, worst                     312.1 ps         289.3 ps
pins over 256 ps (the limit less 20%) 51               12
slew at ``u_n2h_buf.tdata[29]`` D     192.5 ps         153.8 ps
nets on M2 to M4 beside the SRAM rows 32               0
VDD drop, channel table               1.2004% (routed) 1.0327%
===================================== ================ ==================

Slews are the global route's estimates with its own parasitics. The routed drop of slice-grt-p8's
layout is sign-off's (slice-signoff-7).
After the clock tree, input paths such as ``xd_host_tlast`` missed setup where hold buffers meet a
capture flop clocked 18 ps before the mean, and global-route repair closed them.
The drop is PSM's on the global route database with the grid of slice-power and sign-off's
instance powers of slice-signoff-7 matched by name (63,837 instances, 64.85 of 64.92 mW), so only
the SRAMs' figures carry over. VSS read 1.0279% at the same SRAM.
The check-floorplan checker (8 of 8) and the early sign-off run (placement, exceptions, constrained
and sdc) passed on the placed database of the same run.

The 12 pins still over 256 ps are the loads of hold delay cells on nets of about 42 um.
Global-route repair keeps the margin, but the hold repair after it sizes some of those cells down
(``hold11180`` went from HB4xp67 to HB1xp67) and its setup pass removes 68 buffers, and neither
keeps the margin.
A second ``repair_design`` at the end of the clock tree step (slice-grt-3, a trial) found one net
over the margin and left the global route as it was (8 pins over 256 ps, worst 299.6 ps), so it
was not kept.
A ``repair_design`` after the global-route timing repair is the remaining step.
At the 90th-percentile ratio above (1.19), the worst estimate of 289.3 ps would read about 344 ps
once routed.

Not run: detailed routing, extraction and sign-off on these databases, so the routed slew, the
port buffers as sign-off judges them and the drop on a routed slice are open.
