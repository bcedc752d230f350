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


Input hold, slew, port buffer and supply drop (slice-eco-7 to slice-eco-12)
---------------------------------------------------------------------------

slice-signoff-4 left four small misses on the slice:

* hold -4.2 ps at FF on seven ends from the input ``upl_tx_tready``, in func and shift,
* a slew of 0.329 ns against 0.32 ns at ``u_n2h_buf.tdata[29]`` D at SS,
* no port buffer between ``scan_out[0]`` and the last flop of its chain,
* a VDD drop of 1.2004% against 1.2% at the channel table SRAM ``u_tables.u_chan_table.u_mem``.

Candidate swaps were timed apart from the flow in OpenSTA, with sign-off's libraries,
constraints and SPEF of slice-signoff-4, one corner to a session as sign-off reads them.
A swap keeps every wire, so that SPEF still holds for the swapped layout.
The drop was measured in the same way with sign-off's own power and drop scripts, which give
8.403 mV (1.2004%) on slice-signoff-4's layout, exactly as sign-off did.

Hold
~~~~

The seven paths run from ``input421`` (BUFx2, L) through ``_68324_`` (OR2x2, R) and an AO21x1
(R) to ``u_upl_tx`` flops, so the input buffer is the only cell left to slow.
``vt_repair hold 10 25`` refused it because its setup path to ``u_upl_tx.upl_tx_tuser`` falls to
12.6 ps on the flow's parasitics after the swap.
The flow reads that path low (sign-off gives 20.0 ps in slice-signoff-6), so a second hold pass
with a 10 ps margin now takes the swap:

::

  vt_repair hold round 1: 7 ends under 10 ps
    input421          BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (max slack 23.1 -> 12.6 ps)

The swap alone gains 2.8 ps at FF.
The two leaf buffers that clock the seven flops (``clkbuf_leaf_279_clk_regs`` and
``clkbuf_leaf_280_clk_regs``) are therefore swapped from L to SL, which clocks their 39 flops
2.9 ps earlier at FF.
Those flops keep at least 36 ps of setup at SS.

========================================================== ===================
swaps, timed on slice-signoff-4's SPEF                     hold at FF (ps)
========================================================== ===================
none                                                       -4.2
``input421`` to R                                          -1.4
``input421`` and the seven flops to R                      -0.7
``input421`` to R, both leaf buffers to SL                 +1.2
the same, and the seven flops to R                         +1.3
========================================================== ===================

The OpenSTA session applied the swaps after reading the constraints, so its input delays kept
the mean clock arrival of the old layout.
Sign-off reads the constraints on the swapped layout, and its ``upl_tx_tuser`` path came out at
20.0 ps instead of the session's 23.6 ps.
The hold figure agreed to 0.01 ps.

Slew and port buffer
~~~~~~~~~~~~~~~~~~~~

The slew driver ``place7575`` (BUFx3, SL) stands 141 um from the flop and drives 42 fF of wire,
which sets most of the slew (0.159 ns at the driver's output, 0.329 ns at the D pin).
Larger drivers on the same wire gave these slews at the D pin at SS on slice-signoff-4's SPEF:

=========== ==========
driver      slew (ns)
=========== ==========
BUFx3 (SL)  0.329
BUFx4 (SL)  0.308
BUFx5 (SL)  0.294
BUFx6f (SL) 0.286
BUFx10 (SL) 0.269
=========== ==========

A BUFx5 fits two sites to the left over fill, so no neighbour moves.
``scan_out[0]`` is the QN output of ``u_cfg.g_counter[3].count_low[8]``, which also feeds four
gates, and the port lies 75 um east of the flop.
Both edits were tried in ``eco_edits`` of a scratch block script: ``place7575`` to BUFx5 at the
same row, and a BUFx4 (L) port buffer beside the port on a net of its own.
Legalization moved the two cells by 0.3 um in all, and 189 nets were routed again, since the
incremental global route also takes the wires of every swapped cell.

slice-eco-8 ran the detailed router with its default iterations.
Pin access took 8 minutes, and the first iteration reached 40% twelve minutes later:

::

      Completing 30% with 347 violations.
      elapsed time = 00:09:01, memory = 25219.59 (MB).
      Completing 40% with 347 violations.
      elapsed time = 00:11:48, memory = 25053.12 (MB).

It was stopped there, because at 25 GB beside the sign-off run it left the machine 9 GB.
slice-eco-10 ran the same edits with the router stopped after its first iteration, so that it
would write its marker report.
Pin access took 12 minutes beside the sign-off run, and at 50% of the first iteration, with the
same 347 violations, the router stopped on a pin that no edit had touched, as in lookup-eco-2:

::

  [ERROR DRT-1231] Pin u_host_tx.g_row\[14\].data\[59\]$_DFF_P_/SE does not have access point

slice-eco-12 also rerouted that pin's net, the scan-enable net ``net9620``, as lookup-eco-4 had
done (190 nets).
Its first iteration stood at 40% with 349 violations after 15 minutes of routing when the kernel
killed it at 25.9 GB, as another detailed route started on the machine.
Whether the rerouted scan-enable net gets past the pin was therefore not seen.
None of the three trials finished, and each took about 25 GB, so the slew and the port buffer
stay open.

Supply drop
~~~~~~~~~~~

With the power of every standard cell set to zero, sign-off's drop script gives 8.383 mV at the
SRAM, so the seven SRAMs (41.9 of the 64.9 mW, with their ``power.macro_mw``) cause all but
0.020 mV of the 8.403 mV there.
slice-eco-7 added a recovery pass that swapped every cell within 25 um of the SRAM one flavour
slower wherever setup kept 60 ps, hold kept 10 ps or did not fall, and no output slew passed
0.25 ns.
It made 1,449 swaps (586 gates from SL to L, 863 gates, buffers and flops from L to R), which
lowered the power by 30 uW and the drop by 1 uV, to 8.402 mV (1.2003%).
The pass was not kept, since it cannot reach the limit.
The drop needs a denser grid over the SRAM, which is a floorplan change.

Results
~~~~~~~

slice-eco-9 is the scripted stage with the hold swaps alone (``make eco BLOCK=sdmx_slice
THREADS=8 DROUTE_THREADS=4``), so its wires and fill are the routed database's.
slice-eco-11 is the same stage run again from the committed script, with the same 90 swaps and
figures, and slice-signoff-7 judged its database.

=============================== =========================== ===========================
figure                          before                      after
=============================== =========================== ===========================
swaps                           87 (slice-eco-6)            90 (slice-eco-9)
setup at SS, flow               +20.1 ps (slice-eco-6)      +12.7 ps (slice-eco-9)
hold at FF, flow                -1.6 ps (slice-eco-6)       +3.8 ps (slice-eco-9)
setup at SS, sign-off           +22.3 ps (slice-signoff-4)  +20.0 ps (slice-signoff-6)
hold at FF, sign-off            -4.2 ps (slice-signoff-4)   +1.2 ps (slice-signoff-6)
slew at the N2H flop            0.329 ns (slice-signoff-4)  0.329 ns (slice-signoff-6)
``scan_out[0]`` port buffer     none                        none
VDD drop                        1.2004% (slice-signoff-4)   1.2004% (slice-signoff-6)
power                           64.905 mW (slice-signoff-4) 64.919 mW (slice-signoff-6)
=============================== =========================== ===========================

The power rises by 14 uW, from the two leaf buffers in SL.

slice-signoff-6 failed only on the pending row for slack, under which nothing failed any more,
so the row was removed.
slice-signoff-7 judged slice-eco-11, whose DEF is identical to slice-eco-9's, and ends with
``SIGNOFF OPEN``: 26 checks pass, clocks among them, and electrical and ir stay open.
Since no run passed, none was made with ``--record``.

``flow/lib`` is unchanged, so the lookup's ECO was not run again.
In slice-eco-7 the session's own ``report_worst_slack`` read -1,878 ps after the recovery pass,
while ``report_checks`` in the same session read +12.7 ps and a fresh session on the written
database +14.8 ps.
The cause was not found, and that database was never judged by sign-off.


Incremental detailed route (lookup-eco-7 to -9, top-eco-1 to -3)
----------------------------------------------------------------

Every route ECO above gave the detailed router the whole routed database.
The router builds its worker regions over the whole die in every iteration and rips up regular
nets near its work, so two changed nets cost as much as a full route, and the runs stopped on
markers or on DRT-1231 at 15 to 26 GB.

``make eco-route`` gives the router only the nets that an ECO changed.
It takes an edit script (``ECO_ROUTE_EDITS``), which is sourced on the block's final database, or a
changed database made from that database elsewhere (``ECO_ROUTE_INPUT``), and writes the variant
``eco_route``.
The top has the same stage as ``make top-eco-route``.

========== ========================== ==============================================================
step       script                     work
========== ========================== ==============================================================
record     ``eco_route_check.tcl``    every cell's footprint and place, and every net's pins and a
                                      digest of its raw wire data, from the final database
edit       ``eco_route_edit.tcl``     the edits with the fillers removed, then legalization of new,
                                      resized and moved cells with every other cell locked, and the
                                      wires of nets whose pins changed, or that have M1 shapes over
                                      a changed cell, destroyed
scratch    ``eco_route_scratch.tcl``  a session read from LEF and the changed DEF, in which every
                                      other net is made special and its segments, vias and patches
                                      become fixed special wires, then global and detailed route of
                                      the changed nets, whose wiring is written out as decoded opcodes
                                      (up to three sessions, see below)
splice     ``eco_route_splice.tcl``   the wiring encoded again into the changed database, antenna
                                      and routing checks, fillers, ``6_1_fill.odb``
final      ORFS ``do-6_report`` and   extraction, final database and GDS, as in the eco stage
           ``do-gds``
check      ``eco_route_check.tcl``    every net outside the routed set, supply nets included,
                                      against its digest, then a copy with one point moved, which
                                      must fail
========== ========================== ==============================================================

A new cell's pins are reached on M1, where a held wire cannot be moved, so nets with M1 shapes
over a changed cell are routed again as well (``SDMX_ECO_ROUTE_CLEAR_LAYERS`` names more layers).
A marker that the router leaves against a held net cannot be mended while that net is fixed.
The scratch session then fails and lists the held nets in its markers, and the stage runs a fresh
session that routes them too, up to three sessions in all.
A marker left after that, or one between routed nets alone, stops the stage.
In a trial outside the stage, all 35,731 wires of the lookup were decoded to that text and encoded
again, and their raw data came back identical.

lookup-eco-7 put one BUFx2_ASAP7_75t_R on the net ``_00148_``, the QN output of
``u_cfg.g_counter[0].u_counter.count[31]``, which has about 600 ps of setup slack.
The edit is a test script (``flow/lib/eco_route_probe.tcl``), not a change of the lookup:

::

  make eco-route BLOCK=sdmx_lookup ECO_ROUTE_EDITS=flow/lib/eco_route_probe.tcl DROUTE_THREADS=4

Legalization moved the buffer by 9.1 um, and no net had M1 over it, so two nets were routed.
The scratch session reported:

::

  held nets: 35730 with 741666 shapes
  nets to route: 2
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 00:00:27, elapsed time = 00:00:10, memory = 2072.57 (MB), peak = 2231.14 (MB)

The check then found every other wire as it was:

::

  nets routed by the ECO: 2, removed by it: 0
  nets held: 35732 unchanged, 0 changed, 0 missing
  PASS  wires

On the copy with one point of ``_00000_`` moved by one unit it reported that net and
``FAIL  wires``.
``/usr/bin/time -v`` on the make command gave 5 min 21 s and a maximum resident set of 2.28 GB.
Of that, the record took 18 s, the edit 46 s, the scratch session 29 s, the splice 12 s and ORFS's
final report 2 min 34 s, most of it extraction.
A trial run of the same scripts, before their comments were edited, wrote an identical DEF, and
the same sign-off checks on it gave the same figures.
lookup-eco-8 gave the stage lookup-eco-7's changed database as ``ECO_ROUTE_INPUT``, with no edit
script, and lookup-eco-9 repeated lookup-eco-7 with the release rounds added.
Both wrote a DEF identical to lookup-eco-7's, in 5 min 0 s at 2.29 GB and 5 min 5 s at 2.40 GB.

=============================== ================================= ===============================
figure                          before (lookup-eco-1 to -5)       after (lookup-eco-7)
=============================== ================================= ===============================
nets given to the router        all, 8 to 231 of them rerouted    the 2 changed nets
detailed route                  stopped unfinished after 11 to    finished in 10 s
                                28 min
router markers                  about 510 to 550 after each       0
                                iteration, or DRT-1231
peak memory                     15 GB (25 to 26 GB on the slice)  2.28 GB for the whole stage
other nets' wiring              rerouted where the router worked  35,732 of 35,732 unchanged
=============================== ================================= ===============================

lookup-signoff-6 ran ``--only routing,drc,lvs,slack -j 4`` on the result:

================= =============================== ===============================
check             lookup-signoff-5 (eco stage)    lookup-signoff-6 (lookup-eco-7)
================= =============================== ===============================
routing           pass, 0 violations              pass, 0 violations, 0 shorts,
                                                  0 of 35,732 signal nets open
drc               pass, 24,953 stock markers      pass, 24,953 stock markers
lvs               pass, 0 of 35,733 nets open     pass, 0 of 35,734 nets open
slack             setup +10.3 ps at SS,           setup +10.3 ps at SS,
                  hold +1.5 ps at FF              hold +1.5 ps at FF
wire length       391,377.0 um, 377,900 vias      391,378.2 um, 377,902 vias
================= =============================== ===============================

The run took 13 min 27 s, and its process group peaked at 9.6 GB in 5-second samples.
The other checks were not run on this database.
The DRC deck ran on the 73 of the die's 361 windows that sign-off draws, which were not chosen to
cover the buffer; the routing check covers the whole die.
The stage repairs no antenna violation, and ``check_antennas`` found none here.
Special wiring carries no non-default rule, so new wires are held only to the LEF's spacing from
held nets, which is less than the clock roots' double spacing asks.
The slice was not run through the stage.
The build's lookup database now carries the test buffer, and the signed-off lookup remains
lookup-signoff-5's.

The top was run with one BUFx2_ASAP7_75t_R after the QN output of ``u_core_regs.cfg_req[4]``
(net ``_00022_``, test edit ``flow/lib/eco_route_probe_top.tcl``) on top-final-4:

::

  make top-eco-route ECO_ROUTE_EDITS=flow/lib/eco_route_probe_top.tcl DROUTE_THREADS=4 \
    -o build/sdmx_slice/final.odb -o build/sdmx_lookup/final.odb

The two ``-o`` options keep make from rebuilding the partition views, since only the lookup's
database and the slice's GDS were in this build.
The top's GDS was therefore merged with the lookup carrying its own test buffer.
The router ended top-eco-1 with one marker that it could not clear in its iterations:

::

  violation type: Short
          srcs: net:_01223_ net:eco_route_probe_net13995
          bbox = (334.5750, 77.0580) - (334.6250, 77.0760) on Layer M2

The held net ``_01223_`` crosses the new buffer on M2.
The stage went on to the final report with the short, and was stopped there.
top-eco-2 released the net within the same session and routed again, and the router refused it:

::

  [ERROR DRT-0218] Guide is not connected to design for net _01223_

top-eco-3 released it in a fresh scratch session, which routed the three nets clean.

=============================== ===============================================================
figure                          top-eco-3
=============================== ===============================================================
held nets                       37,146 (1,235,678 shapes), then 37,145
first session                   5 min 25 s, 1 marker after the router's iterations
second session                  2 min 40 s, 0 markers, 3 nets and 122 um routed
peak memory of the router       4.9 GB
other nets' wiring              37,147 of 37,147 unchanged, the damaged copy fails
whole stage                     17 min 18 s, 5.0 GB (of it 5 min 29 s final report)
setup and hold WNS (flow)       -382.9 and -110.6 ps, as on top-final-4
=============================== ===============================================================

Its router count covers only the routed nets.
The held nets keep the 24,764 markers that the top's final report counts, and no sign-off run was
made on the result.
top-eco-3 ran the scripts of bebb2e9 before the Makefile line that clears old scratch logs was
added.
