Slice rebuild
=============

The slice was built again from synthesis with every change that its closing needed in one run:
the north and south pins spread over the whole edge for the top's M7 (runs/top-route), the
channel table SRAM's own grid (runs/slice-power), port buffers on the scan ports, 20% slew and
capacitance margins, M2 to M4 blocked in the strips between the die edge and the edge SRAMs, 230
spare cells in 11 groups, and a second design repair after the global route's timing repair.

Route and swaps
---------------

================================= ============== ============== ==============
figure (flow)                     slice-grt-4    slice-drt-1    slice-eco-13
================================= ============== ============== ==============
setup WNS, SS                     -3.3 ps        -21.2 ps       +12.3 ps
hold WNS, FF                      -9.0 ps        -4.3 ps        -1.9 ps
router violations                 --             3              3
================================= ============== ============== ==============

The second design repair found nothing left to mend. The detailed route took 123 minutes at six
threads and 26.4 GB, and left three M4 spacing markers against the edge strips' blockages, at
the lowest output pins of two buffer banks and the S-VID map:

::

  violation type: Metal Spacing
      srcs: obstruction:  obstruction:  obstruction:  net:u_n2h_buf.bank0_rdata\[0\]
      bbox = (34.2940, 1.1040) - (34.3300, 1.1520) on Layer M4

The eco stage's threshold-voltage swaps (154) took setup to +12.3 ps; no swap was left for the
hold end, whose path from ``upl_tx_tready`` runs through an SL gate that also drives setup paths.

Sign-off (slice-signoff-8)
--------------------------

The whole run ended SIGNOFF FAIL. Slew and drop now pass (the denser grid over the channel table
and the slew margin), and with them the pending rows for both were stale. The failures:

::

  fail hold/func/FF: -0.005487 ns (at least 0), upl_tx_tready to u_upl_tx.upl_tx_tkeep[6]$_DFFE_PP_/D
  fail registers: 3 of 15777 registers' next states differ from the synthesised netlist:
       u_host_rx.hdr_da[0][7], u_host_rx.hdr_da[1][7], u_host_rx.wr_data[47]
  fail final/test=workload: ... BENCH FAIL frame id 2 on uplink 0 byte 5 is c3, expected 43
  fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: obstruction: and ... u_n2h_buf.bank0_rdata[0]

Equivalence run on each stage's database (the sign-off command with only the database changed,
not kept) passed on the floorplan, global placement and detailed placement databases and failed
from the clock step on. In the clock step's database the OA222 ``_76873_``, whose C1 input reaches
``u_host_rx.wr_data[47]`` and the two ``hdr_da`` bits, reads ``u_host_rx.port_data[13]`` through
the buffers ``rebuffer10919`` and ``wire10907``, where after placement ``wire10907`` hung on
``port_data[47]``'s output. The step's setup repair had removed three buffers and inserted two
(``rebuffer10918``, ``rebuffer10919``) on ``port_data[13]``'s output and taken ``wire10907`` into
that tree, which changed the function without a message. The connectivity check below later
traced the move to the scan restitch that runs ahead of the repair. Every gate-level
failure is bit 7 of byte 5 of a beat (bit 47, moved by the tag's four bytes on some paths), and the
power and drop checks stopped on the same workload failure.

The RTL comparison also reported 163 registers of the buffers and the output
``xs_h2n_tmeta[6]``; whether they follow from the same fault is read from the next run.

Route ECO (slice-eco-route-3)
-----------------------------

``flow/sdmx_slice/eco_route.tcl`` now runs in the route ECO stage on the eco stage's database:
a delay cell (HB1xp67) in front of ``u_upl_tx.upl_tx_tkeep[6]``'s D pin, ``wire10907`` back on
``port_data[47]``'s output (the script stops unless both nets are where the repair left them), and
the 18 edge strip blockages taken out of the routed layout, since they only steer the router and
mark no metal. Four nets were routed again, every other net's wiring was found unchanged, and the
damaged copy failed the wire check as it must. Flow figures: setup +12.3 ps at SS, hold +10.1 ps
at FF, 6 minutes at four threads.

The clock step's repair is not guarded in the flow yet; only the sign-off's equivalence check
found the fault.

Sign-off after the route ECO (slice-signoff-10)
-----------------------------------------------

The whole run on slice-eco-route-3 passed 28 checks: equivalence, the RTL comparison (so its 163
registers had followed from the same fault), gate-level simulation 24 of 24, setup +26.0 ps at
SS, hold +6.8 ps at FF, slew, drop, drc and lvs. Routing failed on one rule:

::

  fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt:
       eco_hold_tkeep6_net14922 and net10368 at 221.571 2.246 um

The route ECO stage routed the delay cell's net alone against net10368 held as special wiring,
and its router did not report the corner. The edit script now takes net10368's wire as well, so
that both are routed together (slice-eco-route-4).

Sign-off (slice-signoff-11)
---------------------------

With net10368 routed again beside the delay cell's net (slice-eco-route-4: five nets, no
violation left by the router, every other net's wiring unchanged), the whole run ended SIGNOFF
PASS with 29 checks:

============================ ================== ==================
figure                       slice-signoff-7    slice-signoff-11
============================ ================== ==================
setup, SS                    +20.0 ps           +25.9 ps
hold, FF                     +1.2 ps            +6.9 ps
drop, VDD                    1.2004%            1.0327%
worst slew                   0.329 ns           within 0.32 ns
routing                      clean              clean
verdict                      SIGNOFF OPEN       SIGNOFF PASS
============================ ================== ==================

The route ECO script names the nets of this layout and stops if they are not where it expects
them, so a rebuild that routes differently needs the script written again.

The route ECO scripts changed after slice-signoff-11 for change 2 (a corner check against held
nets, release rounds, and nets left without pins removed), so the stage's key no longer matched
the signed-off build. The stage was run again from a separate checkout at 0c14074 on the same
eco-stage database (slice-eco-route-5). It routed the same five nets, found no corner pair
against held nets, and wrote a ``final.odb`` identical byte for byte to slice-eco-route-4's. The
GDS differs only in its structures' time stamps. slice-signoff-11 therefore stands for the
slice that the current scripts build.

Connectivity check (connectivity-1)
-----------------------------------

``make check-connectivity`` compares the logic of each level's placed database with the logic of
its later databases, looking through buffers, delay cells and inverters to the first cell output
or port, so that repair moves leave every input pin's logical driver as it was. It was run at
877bd12 on the current build's databases, one process at a time on one thread:

================================= ============= ============= ========== ========
case                              pins compared changed pins  memory     time
================================= ============= ============= ========== ========
sdmx_slice, placed and clocked    148,247       1             736 MB     12 s
sdmx_slice, placed and final      148,247       2             909 MB     14 s
sdmx_lookup, placed and clocked   73,143        0             494 MB     7 s
sdmx_lookup, placed and final     73,143        0             609 MB     8 s
sdmx_top, placed and clocked      62,360        0             502 MB     7 s
sdmx_top, placed and global route 62,360        0             586 MB     7 s
sdmx_lookup, damaged copy         73,143        1             609 MB     7 s
================================= ============= ============= ========== ========

The make target took 56 s for the six comparisons. The top's ``final.odb`` is older than its
``placed.odb`` and was left out, as the target does with any such database.

In the clock step's database the only changed pin is the one that the equivalence check found:

::

  FAIL  connectivity _76873_/C1: u_host_rx.port_data\[47\]$_DFF_P_/QN -> u_host_rx.port_data\[13\]$_DFF_P_/QN

The placed database shows where it comes from. There ``wire10907`` drives both ``_76873_/C1`` and
the buffer chain to ``scan_out[1]``, which placement repair built on ``port_data[47]``'s output.
The clock step stitches the chains again before its timing repair
(``flow/lib/scan_order.tcl``), follows ``scan_out[1]`` back through buffers and connects the
input of the last one, ``wire10907/A``, to the new end of chain 1, ``port_data[13]``. The OA222
input moved along with it. The setup repair then worked on that net (one violating end, three
buffers removed and two inserted). The fault is therefore the restitch's, and not the repair's
as the clock step's paragraphs above have it.

Against ``final.odb`` the logic is the same again, but the scan links are not:

::

  FAIL  connectivity scan links of u_host_rx.port_data\[13\]$_DFF_P_/QN: 1 -> 0
  FAIL  connectivity scan links of u_host_rx.port_data\[47\]$_DFF_P_/QN: 1 -> 2

The route ECO put ``wire10907`` back on ``port_data[47]``'s output and took ``scan_out[1]`` with
it. ``port_data[47]`` now feeds both the SI pin of ``port_data[31]`` and ``scan_out[1]``, and the
chain's last flop, ``port_data[13]``, feeds neither, so ``scan_out[1]`` reads chain 1 three flops
before its end. The scan shift check was not run on this ``final.odb`` (its last run on the final
databases, checks-final-4, came before the rebuild), so the slice fails the connectivity check
until the scan output has its own buffer on the chain's end.

The check allows these changes and no others:

=============================== ==================================================================
change                          how it is compared
=============================== ==================================================================
buffers, delay cells, inverters looked through by their Liberty function, inverters with a polarity
tie cells                       logic 0 and logic 1, so a tie cell may be duplicated
resized cells                   same instance name and cell family
swapped inputs                  inputs that swap without changing any output of the cell's
                                Liberty function, found by truth table, compared as a multiset
clones                          an instance of the later database only, with the family and every
                                input's logical driver of an instance of both, stands for that one
scan inputs and scan outputs    one multiset over the level, since the clock step stitches the
                                chains again, and the order within the chains is left to the scan
                                shift check
clock pins                      walked through the tree, so only a change of root is found
=============================== ==================================================================

No instance only in the later database, no swapped input and no unresolved pin occurred in these
databases, so the swap and clone rules were tried only on scratch copies of the lookup's placed
database: NAND2 A and B and AO22 A1 and A2 swapped passed, AO22 A1 and B1 swapped gave two
changed pins, a clone of an AND2 taking one of its loads passed, and the same clone with one
input moved failed. A flop's clock pin moved to another leaf of its tree passed, and moved to a
clock gate's output failed. These copies are not kept. The damaged copy moved ``_25937_/A`` to
another cell's output and failed with one changed pin, as the target requires.

Scan chain 1 after the route ECO (slice-eco-route-6)
-----------------------------------------------------

The scan shift check had not been run on the rebuilt slice's final database. Run on
slice-eco-route-4's ``final.odb`` (scan-final-slice-1), it failed on chain 1:

::

  chain 1: 7888 flops, not inverting, walking bit out after 7885 shifts, 15853 mismatches in 15875 cycles

The cause is the one that the connectivity check found: the route ECO's first version moved
``wire10907`` back to ``port_data[47]`` and with it the ``scan_out[1]`` buffers, whose true source
is the chain's last flop, ``port_data[13]``. ``flow/sdmx_slice/eco_route.tcl`` now moves only
``_76873_/C1`` to ``port_data[47]``'s output net ``_15638_``, which already has three loads beside
it, and leaves ``wire10907`` where the restitch put it.

================================ ====================== ======================
                                 slice-eco-route-4      slice-eco-route-6
================================ ====================== ======================
cells moved or added             1                      1
nets routed                      5                      5
router markers, corners held     0, 0                   0, 0
scan shift, chain 0              pass                   pass
scan shift, chain 1              fail, 3 flops short    pass (7,888 shifts)
connectivity, placed and final   2 scan links changed   pass (148,247 pins)
================================ ====================== ======================

The scan restitch (``flow/lib/scan_order.tcl``) still walks back from each scan output through
every buffer, including one that also drives logic. The fix belongs there, with the ECO edit
removed, and waits for the slice's next rebuild, since the file is an input of both partitions'
clock step. Change 2's slice starts from this database and has to be routed again.


The restitch's walk (scanfix-cts-1, branch ``scanfix``)
-------------------------------------------------------

The walk from each scan output now stops at a net that has loads besides the path to the scan
output, so that a buffer that also drives logic keeps its input. Run on a copy of the slice's
placed database (the clock step alone, at 913603a with the fix), the clock step's database keeps
the placed logic (connectivity: 148,247 pins pass, where the unfixed step moved
``_76873_/C1``), and both chains shift through (7,889 flops inverting and 7,888 not,
0 mismatches). The lookup's clock step with the fix wrote a database equal byte for byte to the
one from main (scanfix-lookup-1). The fix and the removal of the route ECO's ``C1`` edit are
kept on the branch ``scanfix``, for the slice's next rebuild: on main they would change both
partitions' clock step keys, and the slice's other route ECO edits name this layout's nets.


Rebuild with the frame limit after the pop (slice-grt-5 to slice-eco-route-10)
-------------------------------------------------------------------------------

The uplink receive side cut every frame at its 128th beat, 2,048 bytes as received and 2,044
stored, so a VEPA channel's host frames of 2,045 to 2,048 bytes, which leave with their S-tag
pushed and come back unchanged from the adjacent bridge, reached the vport as 2,044 errored
bytes. ``sdmx_slice_upl_rx`` now cuts at the 129th beat unless that beat ends the frame with at
most 4 bytes, and stores the cut beat whole. The stored frame is still at most 128 beats, so the
N2H buffer's descriptor and space accounting is unchanged, and a 128-beat frame of full beats was
already possible.

The testbench's ``test=limits`` ends with the return of host frames of 2,044 to 2,048 bytes and
of one of 2,048 with a byte added after the tag, through a VEPA channel's uplink transmit port
and back in on its receive port (``run_vepa_return``); it checks each at the vport by length,
error bit and vport mask as well as through the model. With this testbench and model, the run
``test=vepa_return`` on the previous ``upl_rx`` fails on the first frame over the old limit:

::

  BENCH FAIL frame id 2 on host lane 1 has 2044 bytes, expected 2045 (cycle 3611, time 3612000)

and ``test=limits`` fails there on its frame of 2,100 bytes (2,044 stored, 2,048 expected). On
the new RTL both pass (limits-return-1), and ``make rev-bench`` passes every bench run of both
revisions at both levels (rev-bench-2).

The slice was built again from synthesis at 72cf0cd, with the restitch's walk stopped at a net
with other sinks (``flow/lib/scan_order.tcl``) from its clock step on, eight threads. The lookup,
whose RTL did not change, was built again beside it: its views came out equal byte for byte to
the committed ones, and its sign-off passes as before (lookup-signoff-7).

================================ ============== ============== ============== ============== ==============
figure (flow)                    slice-grt-5    slice-drt-4    slice-eco-14   eco-route-10   eco-route-11
================================ ============== ============== ============== ============== ==============
setup WNS, SS                    +1.9 ps        +3.6 ps        +16.3 ps       +15.6 ps       +19.2 ps
hold WNS, FF                     -4.5 ps (7)    -5.5 ps (8)    -3.4 ps (3)    +3.0 ps        +3.0 ps
overflow, router markers         0              3              3              0              0
cells                            60,400         60,400         60,400         60,409         60,409
================================ ============== ============== ============== ============== ==============

The detailed route took 90 minutes at eight threads and 27.2 GB and left the same three M4
spacings against the edge strips' blockages as slice-drt-1. The eco stage made 137 swaps. The
hold ends it left are host lane inputs into ``u_host_rx.port_data`` whose paths already hold two
delay cells, and ``u_upl_tx.upl_tx_tuser`` at +0.6 ps.

The route ECO's edits (``flow/sdmx_slice/eco_route.tcl``) are new for this layout; those of the
previous one name its nets and are kept in ``eco/retired``. A delay cell at the D pin of every
end under 3 ps at first took ``upl_tx_tuser`` from +16.3 to -15.5 ps of setup (slice-eco-route-8),
and a BUFx2 there still left -5.3 ps (slice-eco-route-9), since its hold and setup paths both
start at ``upl_tx_tready`` and meet at the AO21 ``_82441_``. Its delay cell now stands in front of
the hold path's input of that gate alone (hold +10.2 ps, setup +16.5 ps in the edit step), and
eight other ends get one at their D pin. slice-eco-route-7, the first run, stopped in the stage
report, whose run-time sum read the step log's ``0:01:09`` as an octal number.

Sign-off on slice-eco-route-10 (slice-signoff-13) passed 26 checks: equivalence, the RTL
comparison, gate-level simulation (24 of 24, so the VEPA return passes on both netlists), drc,
lvs, routing, drop and the clocks among them. It failed on three:

::

  fail setup/func/SS: -0.002015 ns (at least 0), upl_tx_tready to u_upl_tx.upl_tx_tdata[99]$_DFFE_PP_/D
  fail slew/func/SS: 21 pins over; worst _80600_/B 0.3344 ns (at most 0.32)
  fail setup_slack_ns: -0.002015, recorded as 0.022334 (within 0.02)

Sign-off counts the input budget from the register nearest its own mean arrival (0.3947 ns at SS
here), about 18 ps later than the flow, so the flow's +17.3 ps at ``upl_tx_tdata[99]`` (with its
D-pin delay cell) and +16.5 ps at ``upl_tx_tuser`` read -2.0 and -1.1 ps. Every slew is on
``net7689``, 97 loads of the BUFx10 ``place7692``, which the flow's parasitics keep under its
own limit. The edits were changed for both (slice-eco-route-11): one delay cell on the branch of
``hold13694`` into the two flops' AO21s, SL cells for the three gates after the setup path's hold
buffer (``upl_tx_tuser`` +58.6 ps of setup and +5.3 ps of hold in the edit step), and a buffer for
the farther half of ``net7689``'s loads. Sign-off's slack, electrical and routing checks then pass
on it (slice-signoff-14): setup +2.5 ps at SS, hold +10.0 ps at FF, no slew over the limit.

The whole run on slice-eco-route-11 with ``--record`` (slice-signoff-15) passed every check and
failed only the record, on the pending row that stood for it: nothing failed under it, so the
row was removed and the run made again (slice-signoff-16, eight jobs, 19 minutes):

::

  SIGNOFF PASS sdmx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=36993 ... cell_area_um2=10652 ... power_mw=65.065 period_ns=1
           setup_slack_ns=0.002492 hold_slack_ns=0.010044 timed_endpoints=67755

Gate-level simulation passes 24 of 24 there, so the VEPA return of ``test=limits`` passes on the
synthesized and the final netlist. The views were written again from this database, one corner a
session (abstract-6), and committed under ``views/``; the lookup's came out equal to the
committed ones byte for byte.

