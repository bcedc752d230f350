Top route
=========

The top's first global route (top-grt-1, on the clock tree of top-cts-5) did not converge, and
its congestion report gave no capacity at all to the vertical layers over the partitions:

::

  violation type: Vertical congestion      (every gcell over the lookup partition)
      comment: capacity:0 usage:2 overflow:2

  Layer     Direction    Original      Derated      Reduction
  M6        Horizontal   1408508       961041       31.77%
  M7        Vertical     1469292       991926       32.49%

The partitions' views block M1 to M6 and nothing above, yet M7 had about 22% of its die-wide
tracks, the share of the die outside the partitions, just as M2 to M6 had.

Global router and hardened blocks
---------------------------------

A probe placed one lookup view in an empty 300 um die with three nets across it and ran the
global router alone.
With the view as written, M7 counted 1,516,425 resources, the same as M6, and the nets went
round the block (520 um each, against 300 um straight).
With the M6 obstruction taken out of a copy of the view, M7 rose to 2,461,200 and the nets went
straight over it; with the view's class changed from BLOCK to CORE, M7 was free as well while
M1 to M6 stayed blocked.
The global router therefore takes away the layer above the topmost obstruction of a hardened
block, which on this floorplan leaves the crossing wires nothing.

``flow/sdmx_top/route_prepare.tcl`` now sets both partition masters to CORE for the global route
stage alone, and ``route_restore.tcl`` sets them back before the database and guides are
written; the detailed router reads the views' own obstructions.
The same hook keeps 10% of M7 in reserve in place of the platform's 25%, since M7 over the
partitions carries only straight wires.
The next global route counted 6,179,724 M7 resources (5,461,130 after the reserve).

Register trunk
--------------

The trunk trim of top-cts-5 took out all eleven delay buffers and left the top's registers
144 ps ahead of the partitions' registers, which cost 3,693 hold buffers.
Stepping through the trim on the same tree showed the first ten removals taking 17 to 18 ps
each and the last one 118 ps:

::

  clock: delaybuf_40_clk_core removed, registers 792.0 ps
  clock: delaybuf_39_clk_core removed, registers 674.3 ps
  clock: delaybuf_39_clk_core put back, as it left the registers further from the target, registers 772.0 ps

The trim now undoes a removal that leaves the registers further from the target than before.

Region density
--------------

With M7 open, the second global route (top-grt-2) still overflowed, by about 28,800 at the fifth
extra iteration, in the rows of regions A and B next to the lookup.
The placer had packed the regions' cells there at the configuration's density of 0.60: in
region A the 10 um row beside the lookup held 67% cell area and the south half under 2%, with
2,378 of the repeaters that were moved off the partitions.
The crossing wires all come down from M7 into that row.
The top's placement now runs at a target density of 0.30 (top-place-5), which spread region A
over its north 50 um with 49% in the row next to the lookup.

Sums of the overflow figures in the router's congestion reports:

======================================== =============== =============== ===============
figure                                   top-grt-2       top-grt-3       top-grt-5
======================================== =============== =============== ===============
placement density                        0.60            0.30            0.30
tree (run)                               top-cts-6       top-cts-7       top-cts-7
top registers ahead of the partitions'   46.7 ps         43.8 ps         43.8 ps
hold buffers at the tree                 not kept        61              61
horizontal, 5th extra iteration          9,356           8,984           --
vertical, 5th extra iteration            19,426          2,437           --
horizontal, 10th extra iteration         --              8,052           --
vertical, 10th extra iteration           --              1,952           --
horizontal, end                          stopped         stopped         4,750
vertical, end                            stopped         stopped         1,386
======================================== =============== =============== ===============

top-grt-2 and top-grt-3 were stopped in their extra iterations, after 8 and 13.
top-grt-4, with twelve extra iterations, went back to the first one after the eleventh: the router
drops the tree's double-spacing rule from a congested clock net and starts over, once for each
such net.
The stage now clears that rule from the 58 clock nets before the global route (top-grt-5).
The router's own summary at the end of top-grt-5:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M6              960748        314694           32.76%             6 /  1 / 5001
  M7             5461130       1427969           26.15%             2 / 15 / 12979
  Total         13131641       3413023           25.99%            12 / 24 / 18313

What remains lies in the channels beside the lookup and at the partition pins along them.
Each slice's 272 lookup request and response pins span 38 um of its edge while the lookup's
matching pins span 91 um, so those wires turn and run 40 to 50 um along a 10 um channel.
The slices' crossbar pins beside the lookup rather than a region (the H2N source in slice 0,
for example, at 87 to 116 um) run along the same channels.
Overflow fell by only 10% from the fifth to the tenth extra iteration, so the global route
stops after twelve and the detailed router takes the rest, with its iterations capped at 24 so
that the top reaches GDS and sign-off.

The repair that the stage runs on global-route parasitics took 30 minutes for 22,000 of the
37,000 nets in top-grt-5 (design repair alone, timing repair still to come), so top-grt-5 was
stopped and the stage now skips it.
top-grt-6 then stopped at the stage's incremental route after power recovery, which has no
``-allow_congestion``:

::

  global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With the flag added to that call (top-grt-7), the stage's antenna step that follows left no
global routes for the parasitic estimate (EST-0005, "Run global_route before estimating
parasitics for global routing").
The top's global route is now a script of its own, ``flow/sdmx_top/global_route.tcl``: pin
access, the route, the parasitic estimate and the guides, with no repair.

Result
------

top-grt-8 finished with the same overflow as top-grt-5, 18,313, of which 12,979 on M7 and
5,001 on M6, most of it in the east channel beside the lookup (x 420 to 460 um, y 160 to
280 um).
Its parasitic estimate reads far worse than the tree's repair had, because the overflowed wires
take long detours, the clock nets among them:

==================================== ================ =================
figure                               top-cts-7        top-grt-8
==================================== ================ =================
setup WNS, slow                      -491.0 ps        -1,548.1 ps
hold WNS, fast                       -42.8 ps         -214.6 ps
setup failing ends                   1,858            2,413
hold failing ends                    63               2,604
register clock latency, slow, mean   763.3 ps         1,051.9 ps
register clock latency spread, slow  140.2 ps         357.1 ps
==================================== ================ =================

The worst setup paths start at the reset inputs: ``rst_core_n`` carries 81.5 fF and takes
638.7 ps from the port to its input buffer.

The detailed route on these guides (top-drt-1) counted 25,134 violations at 30% of its first
iteration after 7 minutes and 16.6 GB, and was stopped; at that pace 24 iterations would not
end within the session.
top-drt-2, capped at three iterations, counted 30,382 at 40% of its first after 13 minutes,
and was stopped as well.
top-drt-3 ends after the router's iteration 1, its second, so that the top reaches a database
and GDS with its markers, and the floorplan's channel plan is the next work: the lookup's request pins must
face the slices' (or the slices' must spread to match), and the crossbar pins beside the lookup
must move into the rows that face the regions.

top-drt-3 ended its first iteration after 29 minutes (22.8 GB peak) with 74,367 violations,
most of them shorts and end-of-line keep-outs on M2 and M6, and 1,956,850 um of wire, 41% of it
on M7:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   5358    487   3700    194   3139    255   2867    271   8460    396   3631
  eolKeepOut           0  10158      0   2894      0   4367      0   2855      0   5345      0    870

The second iteration brought them to 34,541 (M6 shorts 5,576 the largest group), and the router
wrote the database (``build/sdmx_top/routed.odb``), still far from clean:

::

  [INFO DRT-0199]   Number of violations = 34541.
  Short                0   2174    240   1920    172   1400    172   1229    171   5576    180    886
  eolKeepOut           0   4326      0   2093      0   2656      0   2230      0   1867      0    552

The final stage (top-final-1) first stopped in its report's drop analysis, since the platform
gives M8 and M9 no resistance (PSM-0021); ``flow/sdmx_top/final_prepare.tcl`` sets the
extraction rules' values.
It then wrote the final database and a 249 MB GDS merged with both partitions' GDS, and read on
extracted parasitics:

================================= ==============
figure                            top-final-1
================================= ==============
setup WNS, slow                   -1,868.5 ps
hold WNS, fast                    -297.6 ps
setup failing ends                2,688
hold failing ends                 3,231
register latency spread, slow     456.0 ps
markers in the flow's report      27,632
================================= ==============

Not run: the top's sign-off run and flat timing.


Facing pin plan (top-grt-9)
---------------------------

Design review P8 traced the overflow of top-grt-8 to the partitions' pin plans. Both partitions
now place their lookup pins by the distance from the middle channel, and the slices' crossbar,
configuration and test pins lie below them, facing the regions (``flow/lib/floorplan.tcl``,
``place_pins_at`` and ``facing_offsets``). The first try put the crossbar pins on M4 and M6 in
turn; the top's floorplan then stopped on the mirrored slices:

::

  [ERROR MPL-0005] Couldn't align pin u_slice2/lk_h2n_rsp_valid from the RightWayOnGridOnly
  layer M6 with the track-grid.

Under MX a pin's height becomes the partition's height less its own, and the M4 tracks (offset
0.012, pitch 0.048 um) and the M6 tracks (0.016, 0.064) can then not both meet the top's: the
sum would have to be 0.024 modulo 0.048 and 0.032 modulo 0.064 at once, which no length is.
The east edge pins went onto M4 alone, which the top's M6 straps do not cross in the channels.
The top's floorplan reported:

::

  facing pins: lookup pins at most 0.144 um apart, 0 other pins beside the lookup

top-grt-9 is a probe: the partitions were placed and given their clock trees on the new pin
plan (their global routes had 0 overflow, lookup setup +3.5 ps, slice -1.0 ps), and their
views were written from those clocked databases (``make abstract PARTITION_STAGE=clocked``)
before they were routed. The top then ran from its floorplan to its global route as before.

============================== ================ ================
figure                         top-grt-8        top-grt-9
============================== ================ ================
overflow, total                18,313           4,158
overflow, M6                   5,001            3,939
overflow, M7                   12,979           142
setup WNS, slow                -1,548.1 ps      -1,563.2 ps
hold WNS, fast                 -214.6 ps        -210.6 ps
register latency spread, slow  357.1 ps         410.5 ps
============================== ================ ================

The remaining overflow lies over the lookup's east edge and the channel beside it (x 420 to
460 um), where wires between regions A and B turn: the router reports horizontal demand where
the partitions leave no horizontal layer.

The setup figure did not move with the overflow. Its worst paths run from a slice's source
valid to the output registers' select logic:

::

     1   11.7   57.9  487.8 1213.5 v u_slice2/xs_h2n_tvalid (sdmx_slice)
    12  117.7   25.7   43.7 1463.4 v wire4756/Y (BUFx16f_ASAP7_75t_R)
    10  118.5  263.7  717.3 2180.7 v _20454_/Y (BUFx3_ASAP7_75t_SL)
    10   16.5  134.2  920.1 3100.8 v _22647_/Y (BUFx2_ASAP7_75t_R)
     1   27.1  229.3  116.7 3304.0 v _22962_/Y (OR4x1_ASAP7_75t_SL)
               250.1   38.2 3342.2 v u_xbar.u_out2.u_outmux.xd_tmeta[2]$_DFF_P_/D
                            -1563.2   slack (VIOLATED)

Each source's valid and destination bits select its beat at all eight outputs, about 170 gate
inputs an output, in both regions. Placement repair buffered those trees for the M7 wire
estimate of ``flow/sdmx_top/wire_rc.tcl``; the global router puts their branches inside the
regions on M2 to M6, where a BUFx3 then takes 717 ps for 118 fF. So the top's placed slack
(-537.8 ps at the platform's estimate in this probe) says little of the route:
these trees need repair on the global route's parasitics, as the partitions get it.

The partitions on the new pin plan were routed globally with no overflow (lookup-grt-p8,
slice-grt-p8). Their detailed routes (about 19 GB each at four threads) were stopped twice by
the kernel when the top's sign-off runs took the machine's memory (the sign-off process reached
40.0 to 46.7 GB on the top, runs/index), and were started again side by side at four threads
each; the top waits for their final views.

The top's sign-off runs on top-final-1 (top-signoff-1 to -3) measured the first top layout:
setup -1,868.5 ps at SS and hold -297.6 ps at FF, 4,852 pins over the slew limit (mostly the
test-mode net, which the flow now buffers at every level), a register tree spread of 456 ps, and
10.675% of static drop (runs/top-power). Flat timing over the three levels (flat-1) read func
setup -2,014.8 ps at SS and hold -327.0 ps at FF; 5,395 drivers had no parasitics in that
session. By count they match the nets that cross a partition pin: 4 x 995 slice outputs, 237
lookup outputs and the top's inputs wired straight to a partition (every netlist wire of each
level has a net in its own SPEF, except 56 tied top wires); the session reads each level's SPEF
apart and does not join the halves at the pins. This is inferred, not traced, and those nets'
wire delay is missing from flat-1's figures.

Routing by resistance (top-grt-10)
----------------------------------

The same probe database (top-grt-9's clock tree) was routed again with the router's
``-resistance_aware`` and ``-critical_nets_percentage 10``, which route the critical tenth of the
nets first and weigh the layers' resistance. The overflow stayed (4,157), and the worst setup on
the global route's parasitics went from -1,563.2 to -1,058.5 ps, setup TNS from -693,294 to
-424,196 ps, and the worst hold of both corners from -210.6 to -103.3 ps. Both options are now in
the top's global route (``TOP_GRT_ARGS``).
The probe ran in ORFS's ``run`` target on the top's build, with the top's route settings:

::

  load_design 4_cts.odb 4_cts.sdc
  source $::env(SDMX_BLOCK)/route_prepare.tcl
  pin_access
  global_route -congestion_iterations 12 -congestion_report_iter_step 4 -allow_congestion \
    -verbose -resistance_aware -critical_nets_percentage 10
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_worst_slack -max ; report_worst_slack -min ; report_tns
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -max_passes 10 -verbose

The run went on into timing repair on those parasitics (2,140 endpoints to repair) and was
stopped before its first pass ended, since the two partitions' detailed routes beside it had
left less than 1 GB of memory. Repair on the global route remains the next step for the
select trees.


Top on the partitions' final views (top-cts-8 to top-grt-13)
-------------------------------------------------------------

The top ran again from its floorplan on the routed partitions' views (bc17709 layouts), with
the top's power grid of runs/top-power, the stitch that keeps the clk_reg chain off a
synchroniser's first stage, and the test-mode buffer at the clock stage. Floorplan to placement
took 8 minutes at eight threads and the clock stage 5 (top-cts-8). Its global route with the
options of top-grt-10 (top-grt-11) ended with 6,410 overflow and read, on its own parasitics:

::

  == global route
  worst slack max -1708.55
  worst slack min -223.82
  tns max -456775.06

against -476.6 ps after the tree on the placement estimate. Design repair on the global route's
parasitics, which the stage then ran, had reached 2,000 of 37,489 nets after 3 minutes, and the
run was stopped.

The worst paths are those of top-grt-9: the select trees of the crossbar branch inside the
regions on M2 to M6, where their buffers, sized for the M7 estimate of ``wire_rc.tcl``, are too
weak. ``wire_rc.tcl`` now estimates signal wires at the mean of M4 and M5 (19.8 ohm and
0.181 fF a micron, against M7's 12.5 and 0.147) for placement and clock-stage repair. The
partitions' views had meanwhile been written again after their threshold-voltage swaps
(partition-eco), so two inputs changed between top-cts-8 and top-cts-9; the views moved by a few
picoseconds at the ports, the estimate by 58% in resistance.

================================= ============== ============== ==============
figure                            top-cts-8      top-cts-9      top-grt-12
================================= ============== ============== ==============
wire estimate                     M7             M4/M5 mean     --
setup WNS at placement            -562.2 ps      -512.8 ps      --
setup WNS, slow                   -476.6 ps      -424.3 ps      -406.4 ps
setup TNS, slow                   -247,926 ps    -99,205 ps     -207,773 ps
hold WNS (worst corner)           -40.3 ps       -0.5 ps        -307.7 ps
buffers                           14,193         18,312         --
clock stage time                  4.5 min        13.9 min       --
global route overflow             6,410 (grt-11) --             7,369
setup WNS on the global route     -1,708.6 ps    --             -406.4 ps
================================= ============== ============== ==============

With the new estimate the global route's setup (top-grt-12) stayed within 20 ps of the clock
stage's, where top-grt-11 lost 1.2 ns. The overflow, 5,741 of it on M6, is again over the
lookup's east edge.
Timing repair on the global route's parasitics (the worst fifth of 1,982 failing ends) had not
finished its first move after 9 minutes, since each move reroutes its nets in the incremental
global route, and top-grt-12 was stopped. The stage now repairs only when ``TOP_GRT_REPAIR`` is
1 (off), and top-grt-13 is the same global route without it, which the detailed route takes.

top-grt-13 (the same route as top-grt-12, with no repair) read setup -404.5 ps at SS and hold
-307.7 ps at FF (2,356 ends), and the register tree's arrivals spread from 757 to 1,168 ps at SS
(410.6 ps), against 167.3 ps after the tree. The worst hold path (``u_slice0`` to
``u_xbar.u_out0.u_outmux.xd_tdata[108]``) has its capture clock at 950 ps at FF, where the tree
stage gave about 570; in the expanded clock path three buffers of the register trunk take 160 to
192 ps each at FF, mostly wire (``clkbuf_0_clk_core_regs`` 159.8 ps for 6.6 fF of load,
``clkbuf_leaf_127_clk_core_regs`` 169.7 ps for 13.8 fF). The route guides of those clock nets
lie in the channel east of the lookup, the overflow's place: ``clknet_3_7_0_clk_core_regs``
holds 210 um of M6 and 134 um of M7 guides inside a box of 38 by 111 um (x 412 to 451 um), so
it zigzags where the channel is full. The tree's wire estimate (M5) cannot see that. The next
fix is to keep the register trunk and the crossbar's crossing wires out of that channel; it was
not run, and the detailed route went on from top-grt-13.

Where the overflow of top-grt-13 lies, from its congestion report (sums of the overflow figures
in 10 um bins of x; the lookup spans x 255 to 440 um, slices 0 and 2 end at 245 um, slices 1
and 3, mirrored, start at 450 um):

======================== ============================================================
x (um)                   overflow
======================== ============================================================
250 to 260 (west)        63
350 to 410               720
410 to 440               2,178
440 to 450 (channel)     609
450 to 470               3,382
other                    417
======================== ============================================================

6,065 of the 7,369 is horizontal demand in gcells with no horizontal capacity at all, that is
over a partition, where only M7 (vertical) is free. The east side, beside the mirrored slices,
holds nearly all of it, and the west side, with the same pin plan on unmirrored slices, 63. Why
the router puts horizontal wires over the lookup's east third and over the mirrored slices'
west edges was not found; the mirrored pins' places against the gcell grid
are the first suspect.

The placement leans the same way. Standard cells of top-grt-13's database (taps and fill aside)
by 10 um column of x: about 700 to 1,600 in each column from 240 to 340 um, 1,800 to 2,300 from
350 to 430 um, and 2,810 in the east channel (440 to 450 um) against 737 in the west one (240 to
250 um). What pulls the regions' logic east was not traced.

Detailed route and final database (top-drt-4, top-final-2)
-----------------------------------------------------------

The detailed route on top-grt-13's guides ran its two iterations in 74 minutes at eight threads
(24.3 GB peak) and left 44,968 violations (77,902 after the first), against 34,541 in top-drt-3,
most of them M6 shorts and M2 to M4 end-of-line keep-outs:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   2967    323   2715    181   2354    139   1186    113   6181    298   1319
  eolKeepOut           0   5533      0   3048      0   4593      0   1901      0   1828      0    888

The final stage wrote the database and a GDS merged with both partitions' (after their swaps).
On extracted parasitics the flow's report read:

================================= ============== ==============
figure                            top-final-1    top-final-2
================================= ============== ==============
setup WNS, slow                   -1,868.5 ps    -727.5 ps
setup TNS, slow                   -1,276,380 ps  -392,243 ps
hold WNS, fast                    -297.6 ps      -421.3 ps
setup failing ends                2,688          2,455
hold failing ends                 3,231          2,533
register latency spread, slow     456.0 ps       563.4 ps
markers in the flow's report      27,632         30,455
================================= ============== ==============

The layout pictures of top-final-2 (from ORFS's final report, since replaced in ``doc/images``
by those of top-final-3) showed what the tables above say: the
crossbar's logic sits in the east halves of regions A and B and in the channel east of the
lookup, the router's markers cover that area and the east third of the lookup, and the register
tree's trunks run down the east channel, while the regions' west halves and the west channel
stay nearly empty. The clock enters on the west edge (``clk_core``) and runs along the channel
between slices 0 and 2 to the lookup before it reaches them. Setup gained 1.1 ns on top-final-1,
from the facing pin plan, the route by resistance and the wire estimate together; hold and the
register tree's spread got worse, and both follow the clock nets' detours through that area.
The next work is to find what pulls the logic east (the placement's pins, fences or the clock
root), spread it over both halves of the regions, and keep the register trunk out of the east
channel.

A read-only probe on top-final-2's global placement (``3_3_place_gp.odb``) found the top's ports
balanced (1,396 west of the lookup's middle, 1,286 east) and the cells named after each crossbar
output at a mean x of 333 to 353 um for outputs 0, 2, 4 and 6 and 374 to 401 um for outputs 1,
3, 5 and 7, the regions' middle being 347.5 um. Most of the crossbar's gates carry no module
name after synthesis, so this covers about 2,200 cells; it does not yet say what pulls the rest.


Placement by region, tree by region (top-grt-14, top-grt-15)
------------------------------------------------------------

After the placement and tree changes of runs/top-place and runs/top-cts, two global routes were
run with the settings of top-grt-13: top-grt-14 as a probe in a scratch copy of the build, on
top-cts-10 (one register tree), and top-grt-15 in the flow, on top-cts-12 (a tree a region, chain
10 reordered).

================================= ============== ============== ==============
figure                            top-grt-13     top-grt-14     top-grt-15
================================= ============== ============== ==============
tree (run)                        top-cts-9      top-cts-10     top-cts-12
setup WNS, slow                   -404.5 ps      -272.2 ps      -219.4 ps
setup failing ends                1,962          986            1,262
hold WNS, slow                    -130.9 ps      -77.0 ps       -55.1 ps
hold WNS, fast                    -307.7 ps      -71.3 ps       -153.7 ps
register latency spread, slow     410.6 ps       174.0 ps       340.3 ps
overflow                          7,369          6,081          5,958
================================= ============== ============== ==============

The overflow no longer leans east. In top-grt-14, 2,879 of it lies between x 220 and 280 um
and 2,716 between 420 and 480 um, by rows at the middle channel (y 160 to 200 um) and along the
lookup's north edge (y 240 to 280 um). Nearly all of it (5,976) is still horizontal demand in
gcells with no horizontal capacity, at the partitions' edges beside the channels: the pins of
the slices' east edges and of the lookup, whose gcells lie over the partitions. The nets named
most often are slice 2's and slice 3's uplink transmit data, whose ports are on the south edge,
so their wires come down the channels beside the lookup.

On top-grt-15's parasitics the register tree's mean latency rose from 817 ps after the tree to
1,069 ps, and its spread from 42 to 340 ps. The root net from the clk_core port to the tree's
first buffer runs through the middle channel; its repair buffer wire11942 (BUFx6f) took 282 ps
for 53.5 fF there, against 47 ps on the placement estimate. Where the spread below the region
buffers comes from was not traced before the detailed route, which went on from top-grt-15.


Detailed route and final database (top-drt-5, top-final-3)
----------------------------------------------------------

The detailed route on top-grt-15's guides ran the same two iterations at eight threads, in 65
minutes with 25.3 GB at most, and left 26,639 violations, M6 shorts the largest group:

::

  [INFO DRT-0199]   Number of violations = 26639.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0    949    361   1417    373   1692    254   1151    251   5080    321   1131
  eolKeepOut           0    837      0    763      0   2978      0   2325      0   2252      0    969

================================= ============== ==============
figure                            top-final-2    top-final-3
================================= ============== ==============
violations, first iteration       77,902         54,856
violations, second iteration      44,968         26,639
setup WNS, slow                   -727.5 ps      -401.6 ps
hold WNS, fast                    -421.3 ps      -288.4 ps
setup failing ends                2,455          1,789
hold failing ends                 2,533          1,914
register latency spread, slow     563.4 ps       521.8 ps
markers in the flow's report      30,455         25,095
cells                             36,090         31,855
================================= ============== ==============

The pictures in ``doc/images`` (``sdmx_top_routed.png``, ``sdmx_top_congestion.png``,
``sdmx_top_clocks.png``) are now those of top-final-3. The router's markers lie on both sides of
the lookup, in the channels at the middle heights and along its north and south edges, and over
its interior on M7; the regions' cells fill both halves. The register spread comes mostly from
region P: its flops hang on the root net and see the clock at 0.785 ns at SS, while the regions'
registers, behind the region buffers, the delay buffers that the tree builder put there and
their own trees, see it at 1.13 to 1.31 ns. The route took the root net from 0.22 ns (after the
tree) to 0.63 ns at the tree's first buffer, through a BUFx6f repair buffer with 59 fF in the
middle channel. The cells are 31,855, of which 14,130 buffers.

The detailed route ran its stage's own commands outside make, because the slice's views were
being written again meanwhile, and the final stage (GDS merged with both partitions') ran in
make. The stage stamps before it were set by hand to their keys, which came out unchanged, since
the views were written again with the same content. The floorplan stage now takes the views as
order-only inputs, as their content is in its key, so a rewrite alone reruns nothing.


Region P's clock on the global route (top-grt-16, top-grt-17)
-------------------------------------------------------------

Region P's twenty scan pipeline flops hang on a trunk of their own from the clk_core port: the
tree builder put 29 delay buffers on it (delaybuf_20 to delaybuf_48, beside the port) to match
the regions' registers on the placement estimate, with the clock wires at M5's resistance.
Probes read the clock's arrival at SS along the root and the trunks: on top-cts-12 with the
placement estimate and the clock at M5, on top-grt-15 with the global route's parasitics as the
stage report reads them (region P's mean from top-grt-16's log before its change, on the same
tree and route), and on top-final-3 with sign-off's parasitics from top-signoff-9:

=================================== ============== ============== ==============
pin or group (SS)                   top-cts-12     top-grt-15     top-final-3
=================================== ============== ============== ==============
clkbuf_0_clk_core/A (root buffer)   --             472.5 ps       523.1 ps
clkbuf_region_a_clk_core/A          --             712.5 ps       809.2 ps
clkbuf_region_b_clk_core/A          --             766.5 ps       887.5 ps
delaybuf_48_clk_core/Y (region P)   --             725.0 ps       710.7 ps
region P's flops, mean              795.2 ps       804.4 ps       785.3 ps
region A's registers, mean          814.8 ps       --             1,211.5 ps
region B's registers, mean          805.5 ps       --             1,158.3 ps
=================================== ============== ============== ==============

The root wire runs from the west edge along the middle channel and round the lookup to the
root buffer on its east side (about 1 mm through three repair buffers), and the region branches
come back west to the region buffers. Each step of it came out later once routed, while region
P's chain of abutting buffers beside the port came out 14 ps earlier: its flops then saw the
clock 408 ps before the regions' registers at SS, the port skew of the clocks check.

``flow/sdmx_top/region_p.tcl`` now sets region P's chain after the global route, on the route's
parasitics: it adds buffers at the chain's port end, or takes them away, until the flops' mean
is within half a buffer of a target, legalizes them and routes their nets incrementally. With
the other registers' mean as the target, top-grt-16 added 11 buffers (804.4 to 1,070.7 ps
against 1,076.2 ps). Since the detailed route and extraction put the regions' registers 11.5%
later than the global route's estimate on the same tree (1,072 ps on top-grt-15 against 1,195 ps
on top-final-3) and region P's chain a little earlier, the target is the other registers' mean
times ``TOP_CLOCK_ROUTE_GROWTH`` (1.115, in ``top.mk``): top-grt-17 added 16 buffers (24.4 ps
each at SS), and region P's flops read 1,193.3 ps against 1,076.2 ps on the route's parasitics.

================================= ============== ============== ==============
figure (global route parasitics)  top-grt-15     top-grt-16     top-grt-17
================================= ============== ============== ==============
buffers added to region P         --             11             16
register latency, SS              802.0 to       1,013.9 to     1,013.9 to
                                  1,142.2 ps     1,146.3 ps     1,191.0 ps
register spread, SS               340.3 ps       132.4 ps       177.1 ps
register spread, FF               331.5 ps       170.6 ps       94.3 ps
setup WNS, SS                     -219.4 ps      -212.0 ps      -212.0 ps
hold WNS, FF                      -153.7 ps      -68.0 ps       -68.0 ps
overflow                          5,958          5,958          5,958
================================= ============== ============== ==============

The same probe shows the partitions' side: on the placement estimate the top's registers were
50 ps ahead of the partitions' internal registers at SS (the partitions' clock pins plus the
insertion delay of their views), as the trunk trim intends; on top-final-3 region A's registers
were about 75 ps and region B's about 20 ps behind them at SS, and both about 80 ps behind at
FF. That skew works against the hold checks from a partition to a top register, 1,161 of which
miss at FF in top-signoff-9 (worst -110.5 ps); how much of each miss it makes was not traced path
by path. The partition trunks were left as they are in this round, since moving them trades
those hold misses for the setup misses from partitions to top registers (604 ends at SS, worst
-171.5 ps). The trunk trim of ``partition_latency.tcl`` now acts on region P's chain alone, which is
too small to move the mean it measures, and removed no buffer in top-cts-12.


Detailed route and final database on top-grt-17 (top-drt-6, top-final-4)
-------------------------------------------------------------------------

The detailed route ran the same two iterations at eight threads on top-grt-17's guides, in 64
minutes with 25.0 GB at most, and left 25,999 violations (54,708 after the first iteration):

================================= ============== ==============
figure                            top-final-3    top-final-4
================================= ============== ==============
violations, second iteration      26,639         25,999
setup WNS, slow                   -401.6 ps      -382.9 ps
hold WNS, fast                    -288.4 ps      -110.6 ps
setup failing ends                1,789          1,753
hold failing ends                 1,914          1,866
register latency spread, slow     521.8 ps       171.6 ps
register latency spread, fast     466.5 ps       229.7 ps
markers in the flow's report      25,095         24,764
cells                             31,855         31,871
================================= ============== ==============

With sign-off's parasitics (top-signoff-12), region P's flops now see the clock at 1,164.3 ps at
SS against region A's 1,207.6 ps and region B's 1,154.2 ps, but at 713.4 ps at FF against
907.3 and 901.8 ps. The chain balances the slow corner only: its delay is the buffers' own and
shrinks with them at FF, by 39%, while the regions' path is mostly routed wire, which shrinks
less (region A's mean falls by 25%). A chain of buffers cannot match such a path at both
corners; region P's clock has to cross wire like the others', from behind a region buffer or
the root buffer, which is the next change. The pictures in ``doc/images`` are now those of
top-final-4.


Probe: region P on the root tree (top-cts-13, top-grt-18)
---------------------------------------------------------

A probe, not carried on to the detailed route, tried the other remedy of design review P13 on
top-place-10: ``clock_prepare.tcl`` hung region P's twenty flops on a buffer of their own at
their centre, (40.0, 171.7) um, on the root net like the region A and B buffers, so that the
tree builder's root tree reaches it as its eighth sink; ``region_p.tcl`` only measured. The
change was not committed: it is the loop over the root's sinks putting the sinks west of the
lookup by 20 um or more into a third region, p, and a third entry in ``region_roots`` at their
mean location.

The root tree's first buffer then stood at (245.3, 172.5) um, the junction of the middle channel
and the lookup's west side, in place of the lookup's east side, and the clock reached it at
91 ps at SS on the global route's parasitics, against 472.5 ps on top-grt-15. The trunk trim
removed the three delay buffers that it found and left the registers 23.5 ps ahead of the
partitions on the placement estimate. On the global route:

================================= ============== ==============
figure (global route parasitics)  top-grt-17     top-grt-18
================================= ============== ==============
registers' mean latency, SS       1,075.4 ps     726.1 ps
region P's flops, SS              1,193.3 ps     821.1 ps
the other registers, SS           1,076.2 ps     727.3 ps
region P's flops, FF              --             587.7 ps
the other registers, FF           --             485.1 ps
setup WNS, SS                     -212.0 ps      -238.8 ps
setup TNS, SS                     -103,342 ps    -81,002 ps
hold WNS, FF                      -68.0 ps       -66.6 ps
hold TNS, FF                      -25,472 ps     -11,738 ps
hold failing ends                 1,078          831
overflow                          5,958          5,958
================================= ============== ==============

Region P's flops came out 94 ps late at SS and 103 ps late at FF: an offset that hardly moves with
the corner, since it is wire. The root tree clustered region P's buffer with region B's: its
branch climbs from the junction to (247.3, 267.0) um and comes back to the middle channel before
it runs west (188 ps at SS on one 200 um stretch). A branch straight west from the junction, or
a wire-length trim of it, is what the offset asks for; the next top run is to take this
structure, since it also takes about 350 ps of insertion delay out of every register's clock.

Where the overflow lies (top-grt-17)
------------------------------------

The global route of top-final-4 (top-grt-17) left 5,958 of overflow, 5,758 of it on M6. The
congestion report gives each overflowing gcell (0.57 um square) with its capacity:

::

  violation type: Horizontal congestion
      srcs: net:upl3_tx_tdata[52]
      comment: capacity:0 usage:1 overflow:1
      bbox = (464.5500, 262.2000) - (465.1200, 262.7700) on Layer -

Grouped by place, 5,898 of the overflow is horizontal demand in gcells with no horizontal
capacity, and all of it lies over a partition: 2,931 over the lookup, 1,338 over slice 2 and
1,489 over slice 3, against 89 and 52 over slices 0 and 1. Only 37 lies in the channels. Over a
partition M2 to M6 are blocked, so a wire has nowhere to move sideways there.

The routes show why wires move sideways at all. Slice 2's ``host_tx_tdata[107]`` (net1777) leaves
the slice's pin at the middle channel, runs 11 um east on M4, and then climbs on M7 to the north
edge in five columns, each step east one gcell over the slice, before it turns back west in the
north channel to its port buffer, which stands 0.1 um from the pin's x. Its own column was full.
The M7 use that the router recorded, summed over the gcells of each band (power straps
included), is:

============================================ ============ ==================
band                                         M7 usage     crossing wires
============================================ ============ ==================
north slices, in front of the datapath       74.1 to 74.4% 987 in 92 um
south slices, in front of the datapath       49.0%         295 in 92 um
slices, over the SRAM columns                34.6 to 40.0% none
lookup                                       74.6%         about 1,400 in 185 um
============================================ ============ ==================

A north slice is crossed by three bundles: its own host wires (its host pins face the middle
channel, since the slice is mirrored to face region B with its crossbar pins), its own uplink
wires on their way to the south edge, and the south slice's host wires on their way to the north
edge. A south slice is crossed by one, the north slice's uplink wires. The slice placed its north
and south pins only in front of its datapath, between x = 141.9 and 233.9 um, so the three
bundles ask for 10.7 M7 tracks a micron there, against 15.6 in all before the power straps and
the router's reserve.

The fix is at both ends of that figure. The slice now spreads its north and south pins over the
whole edge (``flow/sdmx_slice/floorplan.tcl``), 4.2 wires a micron, and the top's grid gives
back M7 tracks (runs/top-power). The top's ports follow the slice's pins, as before.

Region P beside the root buffer (top-cts-14, top-grt-19, top-grt-20)
--------------------------------------------------------------------

Region P's twenty flops now hang on a buffer of their own that ``clock_prepare.tcl`` places
15 um west of the lookup on the middle channel's centre line, next to where the root tree's first
buffer goes, instead of at their own centre (top-grt-18), where the tree builder had clustered
region P with region B and sent its branch up to the lookup's north edge and back. The branch
now runs straight west through the middle channel, as the regions' branches run through their
regions. On placement parasitics the tree builder put the registers at 577.5 ps at SS, spread
37.3 ps (top-cts-14).

On the global route (top-grt-19) region P's flops came out early by about the same time at both
corners, as a wire offset does:

::

  region P before, slow: 20 flops at 561.8 ps, 3727 other registers at 623.1 ps
  region P before, fast: 20 flops at 357.2 ps, 3727 other registers at 409.6 ps

``region_p.tcl`` now puts delay buffers in front of region P's buffer on the global route, one to
measure a stage and then the rest (top-grt-20):

::

  region P: one delay buffer took 24.2 ps, 2 more to go
  region P after 3 delay buffers, slow: 20 flops at 635.0 ps, 3727 other registers at 623.1 ps
  region P after 3 delay buffers, fast: 20 flops at 402.7 ps, 3727 other registers at 409.6 ps

Since both branches are now mostly wire, the target is the other registers' mean itself
(``TOP_CLOCK_ROUTE_GROWTH`` 1.0). Stage reports on the global route's parasitics:

================================= ============== ============== ==============
figure                            top-grt-17     top-grt-19     top-grt-20
================================= ============== ============== ==============
registers' mean latency, SS       1,075.4 ps     621.8 ps       622.2 ps
latency spread, SS                177.1 ps       115.9 ps       89.0 ps
latency spread, FF                94.3 ps        88.4 ps        74.1 ps
setup WNS, SS                     -212.0 ps      -175.6 ps      -175.6 ps
setup TNS, SS                     -103,342 ps    -21,576 ps     -21,576 ps
setup failing ends                1,250          699            699
hold WNS, FF                      -68.0 ps       -37.6 ps       -37.6 ps
hold TNS, FF                      -25,472 ps     -3,583 ps      -3,583 ps
hold failing ends                 1,078          298            298
overflow                          5,958          5,881          5,881
================================= ============== ============== ==============

These runs kept the partitions' views of top-final-4, so the overflow is unchanged; its cause is
the pin plan (see above). The worst setup path is now a configuration address bit from
``u_core_regs`` to three slices, whose last buffer (max_cap3563, BUFx16f) drives 106.5 fF with
1.9 ns of slew at ``u_slice3/cfg_addr[6]`` on the global route's parasitics: a net that only
repair on those parasitics can see.

Spread slice pins and the new grid (top-cts-15, top-grt-21)
-----------------------------------------------------------

The next top run took the slice's views from its rebuild with the north and south pins spread
over the whole edge (written from the slice's clock-tree database, ``PARTITION_STAGE=clocked``,
since its detailed route was still running), the grid of runs/top-power, and the clock structure
above. The global route's overflow fell from 5,881 to 306, and its run time from 20 to 8 minutes:

::

  M6              957297        249668           26.08%             2 /  0 / 300
  M7             4753717       1195729           25.15%             1 /  0 / 6
  Total         12416701       3225198           25.97%             3 /  0 / 306

What is left is horizontal demand in gcells with no horizontal capacity, 256 of it between x =
235 and 246 um, at the east edges of slices 0 and 2, where their crossbar and control pins face
regions A and B. With gcells of 0.57 um, the gcell that holds such a pin lies about 90% over the
slice. A probe moved the global router's grid origin to 306 nm, which would have put every east
or west partition pin's gcell at least 63% into the channel beside it; the router printed
``GRT-0023 Grid origin: (306, 0)``, but its gcell edges stayed at 0, 570, 1140 nm and the
overflow stayed at 306, so the option changes nothing here and the probe's script was not kept.

The slice's clock-tree views carry its insertion delay before the route (369 ps at SS against
261 ps in the routed slice's views), so the tree put the top's registers at 780.5 ps at SS
(top-cts-15), and the figures of this run are not comparable with top-grt-20's on timing.

Repair on the global route's parasitics (top-grt-21)
----------------------------------------------------

The stage then ran design repair with 20% slew and capacitance margins, setup repair and hold
repair on the global route's parasitics, each followed by legalization and an incremental route:

=============================== ============= ============= =============
figure (global route)           before        after design  after timing
=============================== ============= ============= =============
setup WNS, SS                   -124.7 ps     -105.8 ps     -90.5 ps
setup TNS, SS                   -12,011 ps    -6,813 ps     -3,230 ps
hold WNS                        -57.8 ps      -79.0 ps      -33.6 ps
=============================== ============= ============= =============

Design repair found 1,073 slew and 3 capacitance violations and inserted 1,009 buffers on 723
nets in about 50 minutes; hold repair inserted 484 buffers and left some ends within its 15 ps
margin (RSZ-0064). Two earlier probes had stopped at the first repair with ``EST-0104
inconsistent parasitics state`` when region P's trim, which adds a buffer inside an
incremental route, ran before it; the trim now runs last. Region P came out 10 ps early at SS
before its trim, and one delay buffer (24.2 ps) left it 14 ps late, so the trim now takes the
buffer out again when that leaves region P further from the target.

The stage wrote its database and then stopped with ``EST-0104`` once more:

::

  write_db .../5_1_grt.odb
  write_sdc -no_timestamp .../5_1_grt.sdc
  [ERROR EST-0104] inconsistent parasitics state
  Error: global_route.tcl, 115 EST-0104

The failing command was not found: the script has 66 lines, and the parasitics are written for the
stage report by ``route_parasitics.tcl`` just before the database. Design repair at about 50
minutes is also too slow for a stage that runs on every top iteration. Both are open; the next
step is to find the failing call with the trim taken out of the run, and to repair design only
on the nets whose slew the global route's parasitics put over the limit.
