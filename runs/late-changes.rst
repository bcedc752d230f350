Late changes on the routed databases
====================================

The two late changes are applied as patches of the routed databases, each in a make stage of
its own: ``make rev-eco-change2`` patches the slice, ``make rev-eco-change1`` the top, and
``make rev-eco-rev2`` the slice and then the top. The base revision's RTL and scripts are not
touched.

A stage synthesizes the revision's RTL with the level's own settings
(``build/rev/NAME/LEVEL/synth.v``) and compares it with the base netlist in
``eco/cone_diff.py``. Registers of the same name are the same register, and those that synthesis
named by number or merged differently are matched by the function of their inputs. Every net
gets a word of random simulation, and nets of equal words are taken as equal. A compare of many
bits reads constant over random words, so for each net that is constant or nearly so over its
word, the exact truth table over up to 20 inputs gives vectors that meet the compare, and these
are added to every input's word. The input pins of the registers of the changed units whose words
differ are the changed pins, and their cones are written out down to registers and ports.

``eco/cone_patch.tcl``, sourced by ``flow/sdmx_slice/eco_tpid.tcl`` or
``flow/sdmx_top/eco_priority.tcl`` in the edit step of the route ECO stage, disconnects the
changed pins and builds their cones in the database. A cone gate takes a gate of its footprint
from the old cones that the change leaves without load, where it stands within 20 um of the
changed pin, then a free spare within 20 um, then a new cell. Unused old gates are removed. The
stage then legalizes the new cells with every other cell locked and routes the changed nets with
every other net held.

The TPID_ALT enable becomes a scan flop (SDFHx1, the scan twin of the synthesized DFFHQNx1) on the
clock leaf and scan enable of the nearest configuration flop, placed behind that flop in its
chain. In a slice that has spare cells, the spare flop of the configuration group is taken
instead, which is already on a leaf and in a chain.

Both changes were proved on copies of the previous databases: the slice of slice-eco-11 (which
slice-signoff-7 judged, without spare cells) and the top of top-final-4, with their GDS, and the
views of the partitions that top-final-4 was built with. The rebuilt slice with spare cells had
not landed while this was run.

Change 2 on the slice
---------------------

The comparison finds exactly the expected changes:

::

  registers matched by structure: 234, outside the changed units and not compared: 100 registers, changed pins: 2, new registers: 1, removed registers: 0, cone gates: 143
    changed u_cfg.cfg_rdata[0]$_SDFF_PN0_ D
    changed u_upl_rx.tpid_hit$_DFF_P_ D
    new register u_cfg.tpid_alt$_SDFFE_PN0P_ DFFHQNx1_ASAP7_75t_L

The 100 registers outside ``u_cfg`` and ``u_upl_rx`` differ only because synthesis merged and
renamed the N2H descriptor registers differently in the revision. The equivalence check below
covers them.

slice-eco-tpid-1 took cone nets that the base netlist also had from the database by name. Its
route failed. The router left two markers after 64 iterations (45 min 20 s, 10.5 GB at three
threads), one against the held net ``_00487_``, and the second session, with that net released,
left a short between two new nets:

::

  violation type: Short
          srcs: net:eco_tpid_net_7 net:eco_tpid_net_8
          bbox = (166.5490, 74.9340) - (166.5590, 74.9520) on Layer M2

Equivalence on its edited database failed as well (slice-c2-equiv-1): 198 of 15,790
registers differ, ``u_cfg.cfg_rdata[0]`` and 197 in ``u_host_rx``, ``u_host_tx`` and
``u_n2h_buf``, with 47 N2H descriptor registers of the database left without a partner in the
revision's netlist. The previous slice database is equivalent to the base netlist
(slice-base-equiv-1). Excluding nets of constant words (slice-eco-tpid-2) and keeping the gates
of a reused net out of the reuse pool (slice-eco-tpid-3) left the same failure (slice-c2-equiv-2
and -3). With no net taken by name (slice-eco-tpid-4), every register passed, and the scripts now
work that way. ``cfg_rdata[0]`` was therefore wrong through a net taken by name. The 197 others
are not: they failed again with the final scripts on the rebuilt slice (slice-eco-tpid-7 below),
again with 47 registers unpartnered, so they follow from how the check pairs the registers that
synthesis merged differently, and the cause was not found.
slice-eco-tpid-4 took old gates anywhere in the block, and a gate of the old TPID compare by the
parser served the configuration read mux, which cost ``cfg_rdata[0]`` 311 ps of setup on
placement estimates. Old gates are now taken within 20 um only (slice-eco-tpid-6).

=============================== ================= ================= ================= =================
figure                          slice-eco-tpid-1  slice-eco-tpid-3  slice-eco-tpid-4  slice-eco-tpid-6
=============================== ================= ================= ================= =================
cells added                     43                28                81                90
old cone gates reused in place  none              15                15                6
cells removed                   23                8                 8                 17
nets routed                     149               not run           not run           not run
router                          failed, 1 short   --                --                --
equivalence                     fail, 198 regs    fail, 198 regs    pass              pass
setup into ``cfg_rdata[0]``     --                --                -150.5 ps         +231.2 ps
setup into ``tpid_hit``         --                --                +382.8 ps         +392.3 ps
=============================== ================= ================= ================= =================

The setup figures are at SS on placement estimates (``estimate_parasitics -placement`` in an
OpenROAD session on the edited database, with the clocked constraints), not on extracted
wires. The same session on the previous slice gave +160.5 ps into ``cfg_rdata[0]``, +630.2 ps
into ``tpid_hit`` and +304.5 ps from ``tpid_hit`` into the realignment (design review F11),
which stays +304.5 ps after the patch: only the D cone of ``tpid_hit`` is new, and it still
has 392 ps in hand.

slice-eco-tpid-6 added 89 gates and the TPID_ALT flop, ``u_cfg.tpid_alt$_SDFFE_PN0P_``, on
``clknet_leaf_235_clk_regs`` between ``u_cfg.access_wdata[5]`` and ``u_cfg.access_req`` in its
chain. Its stage was stopped after the edit step, as was slice-eco-tpid-4's, because
slice-eco-tpid-1's route had run 91 minutes at up to 10.8 GB and failed, and a second route did
not fit the time left. Equivalence was judged on the edited databases (placed and legalized,
changed nets unrouted), copied to the configuration's ``final.odb``, with
``--only design,equiv,rtl``:

================= ================================= =================================
check             slice-c2-signoff-1 (tpid-4)       slice-c2-signoff-2 (tpid-6)
================= ================================= =================================
design            pass, 14 of 14 items              pass, 14 of 14 items
equiv             pass, 15,858 of 15,858 registers  pass, 15,858 of 15,858 registers
                  and 993 of 993 outputs            and 993 of 993 outputs
rtl               pass, 15,952 of 15,952 registers  pass, 15,952 of 15,952 registers
time, memory      3 min 26 s, 2.5 GB                3 min 40 s, 2.4 GB
================= ================================= =================================

Both compare with ``scan_en = 0``. The scan shift check (``tests/scan/run_scan.py``, 2 min 23 s)
passed on the databases of slice-eco-tpid-4 and -6. The new flop lengthens chain 0 to 7,885
flops, and the walking bit came out after 7,885 and 7,883 shifts with no mismatch. The
damaged-copy half of ``make scan-check`` was not run on either.

slice-eco-tpid-7 ran the final scripts on the rebuilt slice with spare cells, which landed at the
end of this work. The spare flop of the configuration group became the TPID_ALT register, and
five INVx1 spares were used:

::

  eco: spare u_cfg.tpid_alt$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_R) is now u_cfg.tpid_alt$_SDFFE_PN0P_
  eco: 2 changed pins, 86 cells added, 4 old cone gates reused, 5 spares used, 20 cells removed

design passed and equiv failed (slice-c2-signoff-3): ``cfg_rdata[0]``, ``tpid_hit`` and
``tpid_alt`` were proved, and 200 of 15,799 registers in ``u_host_rx``, ``u_host_tx`` and
``u_n2h_buf`` differ, with 47 registers unpartnered as above. rtl, the scan shift and timing
were not run on it, and its route was not run.

Change 2 routed on the signed-off slice (slice-eco-tpid-8, -9)
--------------------------------------------------------------

``make rev-eco-change2`` then ran on the signed-off slice database (slice-signoff-11). The edit
step made the same patch as slice-eco-tpid-7 (86 cells added, the spare configuration flop as
the TPID_ALT register, five INVx1 spares, 20 old gates removed) and routed 181 nets.

slice-eco-tpid-8 routed them, but its first scratch session kept 11 to 20 markers for all 64
iterations (M2 shorts and end-of-line keep-outs against held wires over the new cells), the
second session with 8 held nets released routed clean, and the stage then stopped in the final
report:

::

  [WARNING RCX-0114] Net 48504 _48503_ does not start from an iterm or a bterm.
  [ERROR STA-1670] .../6_final.spef line 2683659, syntax error

The patch had left ``_48503_`` without a pin but with its wire, so its SPEF entry had no
connections. The edit step now removes every net that the edits leave without a pin
(``flow/lib/eco_route_edit.tcl``), and the slice's revision edits also route again the held nets
with M2 wiring over a changed cell (``REV_ECO_CLEAR_LAYERS_sdmx_slice`` in ``eco/eco.mk``).

slice-eco-tpid-9 routed 312 nets, 131 of them cleared over the new cells. The first session
left 4 markers against one held net (52 minutes, 11.4 GB at three threads), and the second, with
that net released, routed 313 nets clean in 24 minutes. The check found every other net's wiring
unchanged (60,919 nets) and failed on the damaged copy, as it must:

::

  nets routed by the ECO: 313, removed by it: 24
  nets held: 60919 unchanged, 0 changed, 0 missing
  PASS  wires

The whole sign-off run of the change-2 configuration on it (slice-c2-signoff-4) passed 25
checks, among them equivalence to the revision's netlist and RTL (the 197 registers that failed
on slice-eco-tpid-7's edited database pass here), the bench, gate-level simulation 24 of 24,
lvs, drop and slack:

================================= ==================== ====================
figure (sign-off)                 slice-signoff-11     slice-c2-signoff-4
================================= ==================== ====================
setup WNS, SS                     +25.9 ps             +28.0 ps
hold WNS, FF                      +6.9 ps              +8.7 ps
cells added or moved (eco_cells)  --                   87 of 250
verdict                           PASS, 29 checks      FAIL, 25 pass
================================= ==================== ====================

It failed on five checks:

- frozen: the configuration's exception list named only the new register and the new gates.
  The check counts the spare flop that becomes ``u_cfg.tpid_alt`` as removed from the clock
  tree and the 20 swept gates as removed from placement, and finds no change under
  ``eco_tpid_*``, since added cells are not counted. With the list corrected, frozen passes
  (slice-c2-signoff-5).
- routing and drc: 102 corner spacings in the route checker and 19 in the deck (M2.S.6,
  M3.S.6), between the ECO's routes and held wires beside them. The scratch session reported no
  marker: it sees the held wires as special wiring and does not check corner spacing against
  them. The base slice's route ECO met one such corner and mended it in a second round.
- electrical: 5 pins over the 0.32 ns slew limit, worst 0.3298 ns at ``u_upl_rx.in_keep[7]``'s
  scan input, on the net of ``u_upl_rx.in_data[99]``'s QN, which the new compare now loads too.
- record: runs/signoff.csv has no row for the revision yet.

The first two need another route ECO round on the routed nets that the markers name, and the
slew a buffer or a larger driver on the tapped flop's output. Neither was run.

Corners and slews of change 2 (slice-eco-tpid-10, -11)
------------------------------------------------------

The scratch router sees the held wires as special wiring and does not check corner spacing
against them, so ``eco_route_corner_pairs`` (``flow/lib/eco_route.tcl``) now does, after each
scratch round. It reads the plain CONVEXCORNER rule of M2 and M3 from the technology LEF
(20 nm), takes every held signal net's shapes near the routed nets' shapes, and lists the pairs
whose facing corners are closer than the rule in both directions (a distance of zero in one
direction counts) and that are convex corners of each net's own shapes. The CORNERONLY forms
of M1, M4 and M5 are not read. On slice-eco-tpid-9's layout
(``flow/lib/eco_route_corner_probe.tcl``, slice-c2-corners-1 to -3) it found 99 pairs, 90 of
them among the route checker's 100 corner pairs of slice-c2-signoff-4. The ten it missed are
the M4 pair, pairs with neither net in the stage's list, and clock or enable nets at the new
counter gates. An earlier form without the convexity test listed 417 pairs, and one that
skipped zero distances missed 25.

The scratch round releases the held nets of the pairs it finds, as it does for the router's
markers against held nets. On change 2 (slice-eco-tpid-10, five rounds allowed) this did not
converge:

================ ====== ====== ====== ====== ======
scratch round    1      2      3      4      5
================ ====== ====== ====== ====== ======
nets routed      312    414    492    562    626
corner pairs     106    80     76     65     84
================ ====== ====== ====== ====== ======

Each round routes the released nets beside held neighbours of their own, and meets new corners
there at about the same rate. The stage now allows three rounds and reports the corners left
after the last one (``eco_route_corners.rpt``) instead of stopping. A stock detailed route of
the spliced database, with both nets of each of the 84 pairs unrouted and every net regular,
was tried as a repair (slice-eco-repair-1): after a full global route the router took every net
as its own again, at 15.7 GB and 20% of its first iteration after 7 minutes, and the run was
stopped. A repair of this kind needs guides for the unrouted nets alone.

The flop ``u_upl_rx.in_data[99]`` now takes the SL flavour of its cell on the same footprint
(``flow/sdmx_slice/eco_tpid.tcl``). Sign-off of slice-eco-tpid-10 (slice-c2-signoff-6, every
check but the bench, coverage, mutants, gate-level simulation and lvs):

================================= ==================== ====================
figure (sign-off)                 slice-c2-signoff-4   slice-c2-signoff-6
================================= ==================== ====================
setup WNS, SS                     +28.0 ps             +25.7 ps
hold WNS, FF                      +8.7 ps              +8.0 ps
route checker corner spacings     102                  87 (23 M2, 61 M3, 3 M4)
deck corner-to-corner spacings    19                   8 (4 M2.S.6, 4 M3.S.6)
pins over the slew limit          5, 0.3298 ns         2, 0.3706 ns
================================= ==================== ====================

Equivalence, frozen (which does not count the flavour swap as a change), slack and the other
checks run pass. The two slews are new: the rerouted net of ``eco_tpid_165``, an INVx1 placed among
its inputs, runs 140 um to ``_84666_/A`` (0.3625 ns at its output, 0.3706 ns at the load). A new
gate that drives a pin more than 50 um away now takes the x3 size of its cell, or x2
(slice-eco-tpid-11).

slice-eco-tpid-11 upsized three INVx1 of the patch to INVx3 (loads 53, 72 and 138 um away) and
routed in three scratch rounds (106, 80 and 76 corner pairs, the last reported). Its sign-off
(slice-c2-signoff-7, the same checks) reads setup +25.7 ps at SS and hold +8.1 ps at FF, passes
equivalence and frozen, and is open on 78 corner spacings in the route checker (20 M2, 56 M3, 1
M4, 1 M5), 12 in the deck (5 M2.S.6, 7 M3.S.6) and 3 slews, worst 0.3248 ns at ``place9968/A``,
an old buffer whose input net was routed again among the released nets. The slews follow the
released nets' routes from one run to the next, and the corners need a repair that the
scratch router cannot give (a stock route with guides for the corner nets alone was not tried).

slice-eco-tpid-11 starts from the slice's final database of slice-eco-route-4, whose scan chain
1 ends three flops early (runs/slice-rebuild, scan-final-slice-1), and carries that fault. The
patch was routed again on slice-eco-route-6 (rev-eco-change2-3): the first round left 4 router
markers and 106 corners against held nets, the second none and 81, close to slice-eco-tpid-10's
and -11's rounds. The run was stopped in its third round, after 2 h 10 min, to free the cores for
the top's detailed route, and wrote no database. Change 2 therefore has no routed database on the
fixed slice, and slice-c2-signoff-7's figures belong to the earlier one.

rev-eco-change2-4 routed the patch on slice-eco-route-6 to its end (``make rev-eco-change2``,
three threads, 2 h 1 min): 110, 81 and 78 corners against held nets after its three rounds, no
router marker, and the stage report's setup +12.8 ps at SS and hold +10.0 ps at FF. The scan
shift check passes on both chains of its final database (scan-c2-1). Its sign-off
(slice-c2-signoff-8, the checks of slice-c2-signoff-7) passes equivalence, frozen, slack (setup
+28.2 ps at SS, hold +6.7 ps at FF), drop and the rest, and is open on 80 corner spacings in the
route checker (16 M2, 62 M3, 2 M4), 11 in the deck (5 M2.S.6, 6 M3.S.6), the same 3 slews up to
0.3248 ns at ``place9968/A`` and the missing record row. Change 2 therefore now stands on the
fixed slice with the same kind and about the same number of misses as before.

Stock repair of the corners (slice-eco-repair-2, -3)
----------------------------------------------------

``flow/lib/eco_route_repair.tcl`` repairs a route ECO's corner spacings with the stock global and
detailed router, on the spliced database (``6_1_fill.odb`` of the variant ``eco_route``) and the
route ECO's extracted parasitics. ``make rev-repair-change2`` runs it as the variant ``eco_repair``,
keyed on the content of its scripts, then writes the final database and GDS with ORFS, checks the
wiring and copies the result over the revision's ``final.odb`` and ``final.gds``. ``make
rev-eco-change2`` and ``make signoff`` do not run it, for the reasons below.

=============== ================================================================================
step            work
=============== ================================================================================
corner pairs    ``eco_route_corner_pairs`` between the route ECO's nets and every other net
slew drivers    each driver of a pin over 300 ps at SS takes the SL flavour of its cell or the
                next larger size, until its loads are under 300 ps, no other pin passes it and
                the cell's hold slack stays at 10 ps or does not fall
legalization    the resized cells, with every other cell locked
global route    the wires of both nets of each pair and of the resized cells' nets are destroyed,
                ``global_route`` routes the nets without wire, and every other net loses its
                guides
detailed route  stock ``detailed_route``, then fill cells and ``global_connect``
rounds          up to three sessions, in which a pin without access point (DRT-1231) or a
                router marker releases its nets for the next one
check           ``eco_route_check.tcl`` against the route ECO's record, accepting the nets that
                either stage routed, and on a copy with one point moved, which must fail
=============== ================================================================================

On slice-eco-tpid-11's spliced database the pair finder lists 76 pairs of 129 nets, which are
exactly the 76 M2 and M3 pairs of slice-c2-signoff-7. It misses the M4 pair (``_13219_`` and
``net10181``) and the M5 pair (``_00668_`` and ``_20142_``), as it reads the CONVEXCORNER rule of
M2 and M3 only. The route checker's own list was not read from the design, since ``drt::check_drc``
over the whole die passed 29 GB in two minutes and was stopped (slice-c2-corners-4). Over an 80 by
60 um box around the change it took 88 s and 20 GB and gave 247 markers, 88 of them corner spacings
(72 of sign-off's), beside other kinds that sign-off does not report (slice-c2-corners-5).

The flow's extraction gives the two slews that slice-c2-signoff-7 names exactly (324.8 ps at
``place9968/A`` and 323.9 ps at ``place9967/A``, at SS) and a third at ``place9966/A``, 320.8 ps.
All three are loads of ``net9966``, driven by ``place9969`` (BUFx2, L) about 100 um away. The slew
step changed two cells, and the BUFx3 took its place without a move:

::

  place9969 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L for place9968/A, place9967/A, place9966/A (hold slack at the cell 159.0 -> 152.0 ps)
  _83968_ AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_SL for _83969_/B2, _83968_/Y (hold slack at the cell 112.9 -> 95.9 ps)

In a session read from the database, ``global_route -start_incremental`` and ``-end_incremental``
route nothing. In a trial with the wires of three nets destroyed, two of them with a pin
disconnected and connected again and the third given to ``grt::add_net_to_route``, the router
reported ``rerouting 0 nets`` and left the two new nets among them without guides. A plain
``global_route`` routes only the nets without wire, 130 of them in 6 s, so the stage uses that.

The detailed router did not finish:

=========================== ======== ======================================================= =======
run                         unrouted result                                                  peak
=========================== ======== ======================================================= =======
slice-eco-repair-2, round 1 130 nets DRT-1231 at 50% of the first iteration, after 11 min of 28.2 GB
                                     routing
slice-eco-repair-2, round 2 131 nets 1,960 markers after the first iteration (20 min), 1,744 27.4 GB
                                     at 40% of the second, stopped
slice-eco-repair-3          131 nets 1,961 markers after the first pass (20 min), 1,733 at   28.4 GB
                                     50% of the second, stopped
=========================== ======== ======================================================= =======

Pin access took 5 minutes in each run. Round 1 stopped on a pin of a net that neither the change
nor the repair touched, the scan enable ``net10464`` (55 pins, at x = 230 um), as slice-eco-10
and lookup-eco-2 had (Partition ECO, sections Routing and Slew and port buffer):

::

  [ERROR DRT-1231] Pin u_host_tx.g_row\[11\].data\[122\]$_DFF_P_/SE does not have access point

The error itself names no pin, so the stage reads the pins from the session's log. That part was
tried on round 1's log, and it gave ``net10464``. Round 2 routed that net too and passed the
point, with these markers after the first iteration:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0     39      0     31      0      7      0
  EOL                  0     17      0     19      0     16      0      1      0      0
  Metal Spacing      232    514      0     89      0    117      0     16      0      0
  Recheck              1     50      0     47      0     23      0      6      0      2
  Short                0    168     12    127      1    142      4      5      2     10
  eolKeepOut           0    123      0     73      0     63      0      3      0      0

The first iteration ran at the pace and memory of the slice's first route (50% after 10 min 56 s
here and 7 min 47 s there, 27.4 and 26.8 GB at the peak) and needed access to a pin of an untouched
net, so the router works over every routed net whether it has guides or not. slice-eco-repair-3
stepped the router with a draft of the script (``detailed_route -single_step_dr``, then
``drt::step_dr`` with rip-up mode 3 for the first pass and mode 0, at markers only, for the rest)
and got the same markers at the same pace, so the draft was not kept. At 20 minutes an iteration,
with 1,700 markers in the second, the repair costs about as much as the slice's first route (2 h 2
min, 27.5 GB at its peak). Both runs were stopped to free the machine for the top's detailed route,
and neither wrote a database.

The stage's check lines were run on the route ECO's own database with a list of the kind the
stage forms (the 492 routed nets, the 129 pair nets and ``net10464``, 563 in all). They reported
60,669 held nets unchanged and ``PASS  wires``, and ``_00000_`` changed and ``FAIL  wires`` on the
damaged copy (slice-c2-check-1).

================================= ======================== ======================== ========================
figure                            slice-eco-tpid-11        slice-eco-repair-2       slice-eco-repair-3
================================= ======================== ======================== ========================
corner pairs found by the flow    76 after the last round  76                       76
nets routed                       492 (scratch rounds)     130, then 131            131
router markers                    0, corners unchecked     1,960 after iteration 1  1,961 after pass 1
run time, peak memory             --                       53 min, 28.2 GB          36 min, 28.4 GB
                                                           (two rounds, stopped)    (stopped)
sign-off                          slice-c2-signoff-7       not run                  not run
================================= ======================== ======================== ========================

slice-c2-signoff-7's figures therefore stand: 78 corner spacings in the route checker (20 M2, 56
M3, 1 M4, 1 M5), 12 in the deck, 3 slews up to 0.3248 ns, setup +25.7 ps at SS and hold +8.1 ps
at FF. No sign-off run, no ``make rev-repair-change2`` as a whole, no final report, GDS or route
check of a repaired database and no frozen check of the resized ``place9969`` was made. Whether
the router's markers converge, and in how many iterations, is not known.

Change 1 on the top
-------------------

The comparison finds 140 changed pins in the four host-lane arbiters: bits of ``grant_q``,
``drop_q``, ``owner``, ``after_q``, ``hold_q`` and ``last_soon_q``, all behind the new select.
Copying their cones (962 gates) needed 634 new cells (top-eco-priority-2) and 297 with old nets
taken by name (top-eco-priority-1), over the limit of 250 in both.

The top's patch is therefore written where the RTL changed, in ``flow/sdmx_top/eco_priority.tcl``,
and does not read the comparison's patch file. It takes registers by name and finds the other
nets by tracing from them. Every arbiter that has a ``g_host.credit_in_q`` register gets the
following logic:

================ ================================================================================
RTL signal       patch
================ ================================================================================
``credits_low``  a NAND3 of the inverted outputs of ``frame_credits[4]`` to ``[6]`` (the counter
                 ``credits_q``), which gives its inverse
``uplink_first`` an AND of the uplink sources' inverted ``eligible`` nets (a NOR gate for each net
                 found uninverted), which gives the inverse of their OR, and a NOR2 of that and
                 the inverse of ``credits_low``
``contenders``   an OA21 or OAI21 on ``after_q[s]`` of each hairpin source (4 to 7), from the two
                 inverses above, which masks the flop's loads in the select
``hairpin_lost`` an AND3 of ``eligible[s]``, ``uplink_first`` and the reset, and an AO21 of that
                 and ``decide & has_credit`` on the old input of ``drop_q[s]``
================ ================================================================================

The RTL masks the hairpin requests, while the patch masks the hairpin bits of ``after_q``, which
enter the select only at the candidates. Both pick the same source. ``uplink_first`` implies an
eligible uplink source. If an uplink source is also a round-robin candidate, the masked ``after_q``
leaves only uplink candidates, as the RTL does. If none is, the select falls back to every eligible
source, and the lowest index among those is an uplink source, which the RTL picks as well. The mask
thus meets the select at its first level, beside the ``eligible`` terms, and not ahead of them.
``decide`` still reads the unmasked requests, as in the RTL.

``after_q`` also holds its own value in a cycle without a decision. A load of the flop whose
gates reach no register but the flop itself keeps the unmasked output. An inverter that serves
both the hold path and the select is split, and only its select loads move to the mask.

``eligible[s]`` is searched up to six gates beyond ``request_q[s]``. Each net's truth table is
computed from the Liberty functions over the source's six registers (``request_q``, ``drop_q``,
``others_q``, ``last_soon_q``, ``drop_d1_q`` and ``drop_d2_q``), so a match is exact. Synthesis
merged ``eligible`` into the select, and in ``u_out2`` no net holds ``eligible[7]``. A net that is
not found is built from those registers with four gates.

``decide & has_credit`` and the reset have more inputs than a truth table takes. The patch
simulates the arbiter's registers over 512 random vectors, each register biased to its usual
state, and takes the first net within eight gates ahead of the grant flops that equals
``decide & has_credit`` on every vector where ``uplink_first`` holds, since the drop term is zero
on the others. The reset is the first net ahead of ``drop_q[4]`` that depends on no register of
the arbiter. Both are found in all four arbiters (``_14203_``, ``_13911_``, ``_12765_`` and
``_12221_``, with ``net3416``, ``net3416``, ``net3458`` and ``net3442``). A match on random vectors
proves nothing, so the equivalence check below is what proves the drop term. Where no net is
found, the OR of the uplink grant flops' inputs stands in for both, since a grant of the cycle
implies ``decide`` and ``has_credit`` and those inputs carry the reset. That puts the drop term
behind the select, as in top-eco-priority-5 and -8.

New gates are placed at the mean of the cells on their nets and legalized by the stage, and each
joins the placement group of its neighbours. top-final-4 has no groups.

``SDMX_ECO_DAMAGE=1`` makes the script use a threshold of 8 credits, to show that the
equivalence check rejects a wrong patch.

All runs below are the edit step alone (``eco_route_check.tcl`` to record the start, then
``eco_route_edit.tcl``) on a copy of top-final-4, at three threads. Equivalence used
``signoff run --only equiv`` with a copy of the change-1 configuration whose ``odb`` entry names
the edit step's database.

================================ ================== ================== ================== ==================
figure                           top-eco-priority-2 top-eco-priority-3 top-eco-priority-4 top-eco-priority-5
================================ ================== ================== ================== ==================
cells added                      634, stopped       118                114                110
``eligible`` nets found          --                 30 of 32           31 of 32           31 of 32
nets to route                    --                 249                240                236
largest legalization move        --                 --                 --                 1.6 um
edit step                        51 s, 1.3 GB       1 min 30 s, 1.7 GB 1 min 11 s, 1.7 GB 1 min 4 s, 1.7 GB
equivalence                      not run            pass               pass               pass
================================ ================== ================== ================== ==================

top-eco-priority-4 searches six gates deep (four in -3), which finds the ``eligible`` nets behind
wire buffers. -5 folds the drop term into one AO31 and drives ``uplink_first`` with an x2 gate.
Up to -5 the patch masked the hairpin requests. The runs from -6 on mask ``after_q``:

=================== ===== ============= ============================================================
run                 cells nets to route patch
=================== ===== ============= ============================================================
top-eco-priority-6  69    166           every load of the hairpin ``after_q`` flops masked
top-eco-priority-7  85    190           the hold path of ``after_q`` kept on the unmasked flop
top-eco-priority-8  89    202           inverted uplink OR, one gate for each mask, drop term
                                        behind a NOR2 and NAND2 OR of the uplink grants
top-eco-priority-9  143   336           the uplink ``eligible`` terms built again from their
                                        registers (not kept)
top-eco-priority-10 93    197           ``decide & has_credit`` and the reset found by simulation
top-eco-priority-11 93    197           as -10, from the script as committed
=================== ===== ============= ============================================================

Each of these edit steps took 1 min 14 s to 1 min 26 s at 2.2 GB and moved no new cell more than
2.4 um in legalization (1.8 um in -10 and -11). With ``SDMX_ECO_DAMAGE`` the script of -11 adds
101 cells.

================= ================================ ============== ================================== =======
run               database                         netlist        result                             time
================= ================================ ============== ================================== =======
top-base-equiv-1  top-final-4                      base           pass, 6 of 6 items                 25 s
top-c1-equiv-1    top-final-4                      change 1       fail, 188 of 3,944 registers       38 s
top-c1-equiv-2    top-eco-priority-3               change 1       pass, 6 of 6 items                 28 s
top-c1-equiv-3    top-eco-priority-4               change 1       pass, 6 of 6 items                 20 s
top-c1-equiv-4    -4 with ``SDMX_ECO_DAMAGE``      change 1       fail, 172 of 3,944 registers       34 s
top-c1-equiv-5    top-eco-priority-5               change 1       pass, 6 of 6 items, 1.1 GB         29 s
top-c1-equiv-6    -5 with ``SDMX_ECO_DAMAGE``      change 1       fail, 172 of 3,944 registers       36 s
top-c1-equiv-7    top-eco-priority-6               change 1       fail, 8 of 3,944 registers         26 s
top-c1-equiv-8    top-eco-priority-7               change 1       pass, 6 of 6 items                 20 s
top-c1-equiv-9    top-eco-priority-8               change 1       pass, 6 of 6 items                 17 s
top-c1-equiv-10   top-eco-priority-9               change 1       pass, 6 of 6 items                 19 s
top-c1-equiv-11   top-eco-priority-10              change 1       pass, 6 of 6 items                 19 s
top-c1-equiv-12   top-eco-priority-11              change 1       pass, 6 of 6 items                 19 s
top-c1-equiv-13   -11 with ``SDMX_ECO_DAMAGE``     change 1       fail, 172 of 3,944 registers       28 s
================= ================================ ============== ================================== =======

top-c1-equiv-7 fails on 8 of the 16 hairpin ``after_q`` registers, where an inverter on the flop
served both its hold path and the select and took the mask to both. The damaged patch fails on
``after_q``, ``grant_q`` and the other select registers of the four arbiters. Equivalence compares
with ``scan_en = 0``. The scan input of each of the 3,924 scan flops, traced back through buffers
and inverters, comes from the same flop over the same buffers in the edited databases of -5 and -11
as in top-final-4. The ``frozen`` check against top-final-4 found ports, pins, pin order, outline,
clock tree and placement unchanged, and ``eco_cells`` at 114 (top-c1-frozen-1, on -4), 110
(top-c1-frozen-2, on -5) and 93 (top-c1-frozen-3, on -11) of at most 250, each in 75 to 100 s at
2.6 GB. Its ``listed`` item failed in the first two, since ``frozen.except`` named
``eco_priority_*`` and added cells change none of the kept kinds, so the change-1 and rev2
configurations no longer list it. In top-c1-frozen-3 the goals' other two items (line rate and die
area) have no figure, since their checks did not run.

Setup is timed at SS on placement estimates: ``estimate_parasitics -placement`` after the platform's
``setRC.tcl``, with the clocked constraints and the partition views of 80020cc, which top-final-4
was built with (top-c1-sta-1 to -7, from an OpenROAD script that is not kept in the repository).
The clock nets keep the platform's clock wire RC. With the stage report's M5 clock wire (``set_wire_rc -clock -layer M5``) top-final-4
reads +0.1, +71.7, +80.7 and -67.5 ps at the four arbiters instead. Worst setup at the arbiters' D
pins, in ps:

========== ========================== ========================== ========================== ========================== ==========================
arbiter    top-final-4 (top-c1-sta-1) top-eco-priority-5 (-2)    top-eco-priority-7 (-3)    top-eco-priority-8 (-4)    top-eco-priority-11 (-7)
========== ========================== ========================== ========================== ========================== ==========================
``u_out0`` -35.2 (``credit_in_q``)    -284.9 (``drop_q[6]``)     -35.2 (``credit_in_q``)    -35.2 (``credit_in_q``)    -35.2 (``credit_in_q``)
``u_out1`` +34.4 (``credit_in_q``)    -386.1 (``drop_q[5]``)     -75.2 (``drop_q[5]``)      -31.2 (``drop_q[5]``)      +34.4 (``credit_in_q``)
``u_out2`` +65.2 (``credit_in_q``)    -312.5 (``drop_q[4]``)     -10.8 (``drop_q[6]``)      +46.0 (``drop_q[6]``)      +65.2 (``credit_in_q``)
``u_out3`` -58.2 (``last_soon_q[6]``) -58.2 (``last_soon_q[6]``) -58.2 (``last_soon_q[6]``) -58.2 (``last_soon_q[6]``) -58.2 (``last_soon_q[6]``)
========== ========================== ========================== ========================== ========================== ==========================

``credit_in_q`` is ``g_host.credit_in_q``, reached from the host's ``crd_valid`` input. In
top-eco-priority-11 every arbiter's worst setup is top-final-4's own, on the same register. The
worst paths through the new gates end at ``drop_q[7]`` in ``u_out0`` (+80.4 ps), ``after_q[3]`` in
``u_out1`` (+67.1 ps), ``owner[6]`` in ``u_out2`` (+108.2 ps) and ``drop_q[7]`` in ``u_out3``
(+229.3 ps). Over the whole top, setup reads -173.3 ps with a TNS of -84,937.8 ps on 911 failing
ends at SS, and hold -162.4 ps at FF (1,767 failing ends), the same as top-final-4 by this method.
Hold through the new gates is met at FF (+30.7 ps, ``u_out1.grant_q[7]``; +26.9 ps in -5).
top-eco-priority-10 gave the same figures (top-c1-sta-6).

In -5 the uplink ``eligible`` nets, the OR, the AND and the mask on the request put about 600 ps
between ``request_q`` and the select's first gate. Masking ``after_q`` (-7) leaves the OR, the AND
and the mask ahead of the candidates. -8 builds the OR inverted, as one AND4 of the inverted
``eligible`` nets, and the mask as one OA21 or OAI21 from it, about 105 ps in all, and the drop term
still followed the grant flops' inputs by about 110 ps. -9 built the uplink terms again from their
registers, to start them ahead of the weak inverter (``_28510_`` in ``u_out1``, 130 ps into 18 fF)
that drives ``request_q[0]`` across the arbiter. The new gates stood between registers far apart,
and their wires slowed the flops' other loads (``request_q[0]``'s output 137 ps into 17.7 fF against
71 ps into 2.0 fF), so setup fell to -47.8, -55.8, +61.1 and -58.2 ps (top-c1-sta-5), and that
version was not kept. -10 and -11 take the drop term from ``decide & has_credit``, which does not
depend on the pick, so the term adds one AO21 to the old drop path.

No route, route check, timing on extracted wires, scan shift test or sign-off was run on the
patched top, and ``make rev-eco-change1`` was not run as a whole. The stage still runs
``eco/cone_diff.py`` for the top, whose patch file the top's script no longer reads. The RTL
change (``eco/change1.patch``) is unchanged, so its bench was not run again.

Both revisions
--------------

``make rev-eco-rev2`` runs the slice patch on the rev2 netlist, which for the slice equals
change 2, and then the top patch, whose netlist equals change 1's, since the top synthesizes the
partitions as black boxes. The two changes touch different levels, so either order gives the same
databases. rev2 was not run.

Not run
-------

The change-2 slice's setup at SS, including the TPID compare's path into ``tpid_hit``, is
checked by slice-c2-signoff-4 (+28.0 ps at SS over the whole slice; design review F11). The
top was not patched or routed with either change: the new top database was still in its
detailed route. The top's sign-off configurations for change 2 and rev2 name slice views of the
patched slice (``build/rev/NAME/abstract``), which no stage writes yet, and rev2 was not run.


Change 2 on the rebuilt slice (rev-eco-change2-5, slice-c2-signoff-9)
---------------------------------------------------------------------

``make rev-eco-change2`` (four threads, 65 minutes) patched the slice rebuilt with the uplink
receive limit (slice-eco-route-11, signed off in slice-signoff-16). The patch compares as before:
two changed pins (``u_cfg.cfg_rdata[0]``, ``u_upl_rx.tpid_hit``), one new register
(``u_cfg.tpid_alt`` on the spare flop), 127 cone gates. The scratch rounds left 77, 74 and 53
corners against held nets and no router marker; the route check passes (``PASS  wires``); the
stage report reads setup +7.4 ps at SS and hold +7.6 ps at FF, written before the stage report
read its SDC again on the parasitics (0604652). rev2's run of the same patch at six threads
(rev-eco-rev2-2), reported with that change, reads -5.4 ps at SS on 2 ends, and sign-off reads
-8.7 ps on both databases: the flow's reading now stands 3 ps from sign-off's, against 16 ps before.

Its sign-off (slice-c2-signoff-9, every check, four jobs) passes 24 checks: bench, equivalence,
the RTL comparison, gate-level simulation 24 of 24 on the change's synthesized and final netlists
(so ``test=limits`` and its VEPA return pass there), lvs, drop, mutants and the rest. The slews of
the earlier rows are gone (electrical passes but for its pending row, which was removed). The
frozen check named the gates of the previous slice; the configuration now names the 21 gates that
the patch removes here, and frozen passes alone on the same database (slice-c2-frozen-2). Open:

::

  routing  53 corner spacings (11 M2, 42 M3) between the change's routed nets and held wires
  drc      6 corner-to-corner spacings of the deck (3 M2.S.6, 3 M3.S.6) at the same places
  slack    setup -8.7 ps at SS on 12 input ends, cfg_addr[2] to u_cfg.access_addr[2] worst

The input ends meet by +2.5 ps on the base slice. Here their budgets count from a register that
arrives 13 ps later (407.7 against 394.7 ps): the slice's clock root net ``clk`` keeps its wire,
but its wire capacitance rose from 12.4 to 17.6 fF with six of the change's cone nets routed
beside it (``_38237_`` 1.6 fF of coupling, ``_38271_`` 0.8 fF and four more, read from the two
SPEF files), and the slower root moves every register. The route ECO keeps no distance from clock
wiring. ``make rev-eco-rev2-sdmx_slice`` started the same patch for rev2 beside the top's global
route (rev-eco-rev2-1) and was stopped in its first scratch round to free the cores for the
attempt below.

A rule of twice the spacing on the patch's nets (rev-eco-change2-6, 13d14b2) was meant to keep a
free track between them and any other wire, against the corners and the coupling alike: the edit
gave 126 nets the rule (``create_ndr -spacing *2``). The first round's scratch route then fell
only slowly, 3,668, 1,454, 1,329, 940, 761, 674 and 602 markers after its first seven iterations
(about 6 minutes each at six threads), most of them metal spacings and shorts of the spaced nets
against held wiring on M2 to M4, where the pins of the cells that they join leave no free track.
It was stopped after 55 minutes with no database written, and the rule was taken out again
(da7f3f2): the stage's script is the one that built rev-eco-change2-5. The database that
slice-c2-signoff-9 judged stays under ``build/rev/change2``, but its stage folder was emptied by
the stopped run.

Keepouts in the scratch route (scratch-trial-1, rev-eco-change2-7)
------------------------------------------------------------------

The scratch route now keeps one track free on each side of held clock wiring on M4 and above, as
obstructions of its own session (9,732 of them on the slice), and never releases a held clock net,
whose tree the scratch session would route again without its rules. A trial on rev-eco-rev2-2's
edit (scratch-trial-1, two threads) also tried a keepout around each corner that a round left
against held wiring, in place of releasing the held net: the first round, with the clock keepouts
only, routed with no marker and left 95 corners (77 without them); the second, with 61 corner
keepouts, kept 9 to 10 markers through 30 iterations and was stopped. The corner keepouts were not
taken: the held nets of the corners are released, as before, unless they are clock nets. Change 2
was routed again with the clock keepouts (rev-eco-change2-7).

The clock keepouts took the budgets' reference register back to the base slice's arrival (395.5
against 394.7 ps in sign-off, 407.7 ps before), but left more corners (slice-c2-signoff-10 on
rev-eco-change2-7):

=============================== ======================= ========================
figure (sign-off)               slice-c2-signoff-9      slice-c2-signoff-10
=============================== ======================= ========================
scratch route corners by round  77, 74, 53              95, 59, 77
route checker corner spacings   53 (11 M2, 42 M3)       78 (25 M2, 52 M3, 1 M4)
deck corner spacings            6                       22
setup at SS                     -8.7 ps, 12 ends        -5.4 ps, 1 end
reference register, SS          407.7 ps                395.5 ps
=============================== ======================= ========================

The end left is ``cfg_addr[2]`` into ``u_cfg.access_addr[2]``, whose path ends in two HB4 delay
cells. A run of sta with the flow's SDC on both final databases (probe-c2-1) shows why: the last
delay cell, hold12998, drives net12995 with 4.4 fF on change 2 and 2.8 fF on the base slice, so it
takes 153.8 ps against 138.8 ps. The net is not routed again; the patch's wires run beside it in
``u_cfg``. A threshold-voltage swap of that cell after the route would mend it if the input's hold
at FF allows, but the route ECO stage has no step after the route for it, and none was added.
Change 2 and rev2 were routed again on the RTL copies with the new lookup pipe (rev-eco-change2-8,
rev-eco-rev2-3, three threads each) with the same corners and stage report, so the route does not
depend on the thread count.

The patch's edit now takes hold12998 to the L flavour of its cell. Routed again
(rev-eco-change2-9, rev-eco-rev2-4: the same 95, 59 and 77 corners), the stage report reads setup
+4.5 ps at SS and hold +9.5 ps at FF, and sign-off's slack check passes on both revisions' slices
(setup +0.8 ps at SS; slice-c2-signoff-11, slice-rev2-signoff-2). The other checks of those runs
had not ended when this was written, and the corner rows stand.
