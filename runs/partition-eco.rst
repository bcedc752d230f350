Partition ECO
=============

The routed partitions of slice-signoff-2 and lookup-signoff-2 were to be mended by a scripted
ECO on their final databases, without a new route.
Three misses were to be closed:

* the test_mode net reaches the clock gates' SE pins with a slew of up to 1.10 ns in the slice
  and 0.90 ns in the lookup, against 0.32 ns, because the SDC holds the input by case analysis
  and placement repair never buffered it,
* setup at SS in the slice misses by 24.4 ps on one path from ``u_n2h_buf.fifo_rd[1]`` (an
  SDFHx1 with nine loads) to ``u_n2h_buf.tdata[66]``,
* ``u_pipe_w.bank_ce[3]`` in the lookup, the last flop of a scan chain and so a port register of
  ``scan_out[1]``, is clocked 60 ps after the mean arrival at SS (56 ps at TT, 54 ps at FF),
  against 50 ps.

The slice's electrical failure is wider than its pending row says.
Of the 141 pins over the slew limit at SS, 101 are test-mode SE pins and 40 are not: the
port and the inverter that test_mode drives, ten HB4xp67 hold buffers that drive about 55 um to
their inverters (up to 0.41 ns), eight NOR2x1 gates driving BUFx3 repeaters about 100 um away
(up to 0.40 ns), and the 79 loads of ``place7728`` (BUFx10, 0.34 ns at FF).

Edits
-----

``flow/lib/eco.tcl`` reads ``6_final.odb`` of the base variant with its ``6_final.spef`` at both
corners, removes the fillers, opens an incremental global route and sources the block's
``eco.tcl``.
New and resized cells are then legalized with every other cell locked, the wires of nets whose
pins changed are destroyed, and the global route is closed before the detailed route, fill and
``global_connect``.
The result goes to ``6_1_fill.odb`` of the variant ``eco``, from which ORFS's ``do-6_report``
and ``do-gds`` write the final database and GDS.

========== =====================================================================================
block      edits
========== =====================================================================================
both       a BUFx4 port buffer on test_mode and a tree built by ``rsz::repair_net_cmd`` on its
           output alone, with the case analysis lifted for the repair
lookup     a BUFx2_ASAP7_75t_SL of its own for ``u_pipe_w.bank_ce[3]``, on the trunk net
           ``clknet_4_5__leaf_clk_regs`` beside ``clkbuf_leaf_53_clk_regs``
slice      NOR2x1 to NOR2x2 on the eight long N2H gates, ``place7728`` to BUFx16f, a BUFx2 after
           each of the ten hold buffers, ``u_n2h_buf.fifo_rd[1]`` to SDFHx4
========== =====================================================================================

A first trial with ``repair_design`` fell back on wire-load models (EST-0027), found 47 slew
violations and resized hold buffers to BUFx2, which broke hold at two SRAM inputs.
Only the test-mode net is therefore repaired.
In the lookup the tree came out as the port buffer (sized up to BUFx6f), a BUFx24 and two
BUFx16f.

In a trial with placement estimates, the lookup register's own buffer clocks it 21.7 ps earlier
at SS and 13.0 ps earlier at FF.
Its hold slack at the SRAM enable of ``u_bank_w3`` falls by about 14 ps, from 33.9 ps at FF in
sign-off.
After the lookup's edits the session reported, on placement estimates:

::

  == after the edits, placement estimates
  worst slack max 9.27
  worst slack min 8.92

Routing
-------

The detailed router did not finish the lookup's ECO in any of five runs, all with 6 threads on
cores 8 to 13.
The slice was not run.

============ ======================================================= ==========================
run          guides and rerouted nets                                result
============ ======================================================= ==========================
lookup-eco-1 all nets keep their guides, 8 nets rerouted             stopped at 20% of the first
                                                                     iteration, at the pace of
                                                                     the first route (15 GB)
lookup-eco-2 guides kept only on the 8 rerouted nets (394 guides)    DRT-1231 at 70% of the
                                                                     first iteration, 11 min
lookup-eco-3 guides also kept within 5 um of the rerouted nets       the same DRT-1231
             (25,085 nets)
lookup-eco-4 all guides, the scan-enable net ``net6313`` rerouted    645 markers, then 522;
             too (9 nets)                                            stopped 27 min in
lookup-eco-5 as lookup-eco-4, and the 222 nets with M1 to M3 guides  1,301 markers, then 548;
             over a new cell                                         stopped 28 min in
============ ======================================================= ==========================

The router rebuilds its worker regions over the whole die in every iteration, however few nets
have changed, so each iteration takes 12 to 14 minutes on the lookup.
Clearing the guides of untouched nets does not shorten that.
It leaves their pins without access points where a rerouted net passes, and the router stops:

::

  [ERROR DRT-1231] Pin u_pipe_e.g_queue\[3\].u_queue.g_entry\[3\].value\[87\]$_DFF_P_/SE does not have access point

With ``net6313`` rerouted the router went on, but about 510 metal-spacing markers stayed from
one iteration to the next:

::

  Viol/Layer          M1     M2     M3     V3     V4     M5
  Metal Spacing      161    349      5      0      0      0

They did not fall when the nets over the new cells were rerouted as well, so they are probably
not at the new cells.
Where they are was not found, since the router writes its report only at the end.
A check of the base route with ``drt::check_drc``, to see whether the router finds them in the
untouched layout, was stopped by its 25-minute time-out.

Results
-------

No ECO database was written, so ``build/<block>/final.odb`` and ``final.gds`` are still those of
the final stage, and no sign-off run followed.
The figures stand as in slice-signoff-2 and lookup-signoff-2:

=============== ========================================= =========================================
check           sdmx_slice (slice-signoff-2)              sdmx_lookup (lookup-signoff-2)
=============== ========================================= =========================================
slack           fail, setup -24.4 ps at SS                pass, setup +15.2 ps, hold +0.18 ps at FF
clocks          pass                                      fail, port skew 60 ps at SS
electrical      fail, 141 pins over 0.32 ns at SS         fail, 56 pins over 0.32 ns at SS
ir              fail, 1.2003% at the channel table SRAM   pass, 0.48%
other checks    pass or not applicable                    pass or not applicable
after the ECO   not run                                   not run
=============== ========================================= =========================================

Left open: an incremental detailed route that finishes (for example the scratch-session route
of only the changed nets from the DEF), the slice's edits, which were never run, and the
lookup's hold margin of 0.18 ps at FF, which any reroute near the lk3 requester inputs can take.


Threshold-voltage swaps (lookup-eco-6, slice-eco-6)
---------------------------------------------------

The layouts on the facing pin plan left small misses in sign-off (lookup-signoff-3 and
slice-signoff-3). Every library cell comes in three flavours (R, L and SL) whose LEF macros
differ only in the threshold-voltage obstruction layers (``RVTN``/``SLVTN`` and so on), with the
same outline and pins, so a swap needs no new placement or wire. ``flow/lib/vt_swap.tcl`` mends a
setup miss by swapping the cells that drive its data path to SL, a hold miss by swapping them to
R, and the drivers of pins over the slew limit to SL; a swap is undone where the other check's
slack at the cell's pins falls below a margin. It reads the routed database with the flow's own
extracted parasitics at both corners.

A first run stopped with a segmentation fault in ``sta::Path::vertex``: the path objects lapse
once timing changes, so the cells of every failing end are now listed before the first swap.
The second left the design unrouted: ``global_route -end_incremental`` takes the wires of every
net on a cell whose master changed, swapped ones too:

::

  swap: routed 1 nets without wire 0
  no wire: net801
  no wire: net10054
  end: routed 0 nets without wire 2

``flow/lib/eco.tcl`` therefore opens the incremental route only for edits that add, move or
resize cells (a procedure ``eco_edits`` in the block's script); a block with swaps alone keeps
its wires and fill, and its router report is the routed database's.

============================ ============================ ============================
figure                       sdmx_lookup                  sdmx_slice
============================ ============================ ============================
swaps                        76                           87
setup at SS, flow before     +2.55 ps                     -11.14 ps
setup at SS, flow after      +19.07 ps                    +20.13 ps
hold at FF, flow before      -3.27 ps                     -1.59 ps
hold at FF, flow after       +1.54 ps                     -1.59 ps
pins over the slew limit     none before or after         9 before, 1 after
setup, sign-off after        +10.3 ps (lookup-signoff-4)  +22.3 ps (slice-signoff-4)
hold, sign-off after         +1.5 ps (lookup-signoff-4)   -4.2 ps (slice-signoff-4)
============================ ============================ ============================

The slice's hold misses start at the input ``upl_tx_tready``: its input buffer (BUFx2, L) has
14.5 ps of setup slack, under the 25 ps that the script keeps, and the two gates after it are R
already, so no swap is left; the fix needs a hold buffer and a detailed route. The last slew
(``u_n2h_buf.tdata[29]`` D, 0.329 ns) is driven by a cell that is SL already. ``scan_out[0]``
still has no port buffer, which also needs a new cell.
