Top clock tree
==============

The top's tree was first built on views written from the partitions after their own clock
trees (``make abstract PARTITION_STAGE=clocked``), so that the top could start while the
partitions were still being routed.
The views carry each partition's insertion delay at the slow corner as ``max_clock_tree_path``
(slice 400 and 429 ps rise and fall, lookup 369 and 409 ps), and their clock-to-output and
setup arcs include it.

Runs top-cts-1 to top-cts-3 failed in timing repair, each on a different cause.

=============== ========================================== =======================================
run             failure                                    fix
=============== ========================================== =======================================
top-cts-1       hold repair stopped at 6,492 buffers       ``flow/sdmx_top/flow.sdc``: the hold
                (RSZ-0060); scan_en to the clk_reg flops'  multicycle on scan_en counts clk_reg
                SE pins missed hold by 35 ns               cycles for the clk_reg flops (``-end``)
top-cts-2       setup repair stuck at -1,062 ps on         ``flow/sdmx_top/clocked.sdc``: scan_en
                scan_en to the clk_reg SE pins; hold       to clk_reg bounded to the 10 ns shift
                repair stopped at 6,492 buffers with       cycle; the register trunk is trimmed
                -400 ps from partition outputs to top      (below); chains 10 and 11 take one
                flops and on ``scan_out[11]``              clock each
top-cts-3       resets: -905 ps against their 500 ps       reset input delay counts from the
                bound; hold still short of buffers         clock source, not from the mean arrival
=============== ========================================== =======================================

Register trunk
--------------

The tree builder hung the five partition clock pins on a macro tree at about 470 ps (slow
corner) and delayed the register tree with a chain of twenty delay buffers, so that the top's
registers came at 1,221 ps, about 350 ps after the partitions' internal registers (pin plus
insertion).
Partition to top paths then missed hold by up to 313 ps, and top to partition paths setup:

::

  u_lookup/clk (sdmx_lookup)                                    472.7
  u_lookup/cfg_rdata[8] (sdmx_lookup)                           905.3
  u_core_regs.cfg_rdata_q[136]$_DFF_P_/CLK, clock arrival      1221.0
  slack (hold, slow corner)                                    -306.6

``flow/sdmx_top/partition_latency.tcl`` measures the top's mean register arrival and each
partition's pin arrival plus the insertion delay of its slow view after the tree is built, and
takes delay buffers out of the register trunk, one at a time, until the registers come at least
40 ps ahead of the partitions' registers.
The lead protects hold on the partition to top paths, which are the shortest across the boundary;
top to partition paths have the larger budget.
In top-cts-3, which still took the buffers out in one step, seven of twenty moved the registers
from 1,181.8 to 1,061.1 ps against 990.3 ps inside the partitions.

Chains and clocks
-----------------

Chains 10 and 11 first held both clocks' flops, clk_core first.
A chain that changes clock shifts across two trees whose latencies differ by about 800 ps, and the
clk_reg flop at the end of chain 11 drove ``scan_out[11]``, which is timed against clk_core.
Chain 10 now holds the clk_core flops and chain 11 the clk_reg flops, and the constraints time
``scan_in[11]`` and ``scan_out[11]`` against clk_reg.

Runs on the routed partitions' views
------------------------------------

The routed partitions' views give less insertion delay than the views from their clock trees
(slice 269 and 301 ps rise and fall at SS, against 400 and 429 ps), so the top was placed and
its tree built again on them (top-cts-5).

======================================== ================== ==================
figure                                   top-cts-4          top-cts-5
                                         (clocked views)    (routed views)
======================================== ================== ==================
partitions' internal registers, SS       990.3 ps           818.7 ps
top registers before the trim            1,181.8 ps         967.8 ps
delay buffers taken out                  14 of 20           11 of 11
top registers after the trim             938.0 ps           674.3 ps
setup WNS at the end of repair           -12.3 ps           +0.6 ps
hold WNS at the end of repair            -1.1 ps            +15.0 ps
hold buffers                             1,050              3,693
register latency spread, SS              226 ps             276 ps
======================================== ================== ==================

The repair figures use placement parasitics at M7's wire resistance; the stage report, at the
platform's average resistance, reads -495.6 ps for top-cts-5, and only the global route will
tell which is nearer.
In top-cts-5 the whole delay chain went and the registers still came 144 ps ahead of the
partitions' registers, more than the 40 ps wanted: the register tree's own latency is now the
limit, and its 276 ps spread between regions A and B is the next thing to close.
The global route of top-cts-5 (top-grt-1) went into the router's extra iterations to remove
overflow and had not converged after 12 of 30 (40 minutes), so it was stopped.
Most top nets cross or skirt a partition, whose own routing blocks M1 to M6, so above the
partitions only M7 is left, in one direction; the crossing wires' layer plan and the repeater
strips along the lookup's edges are the next work.


One tree a region (top-cts-10 to top-cts-12)
--------------------------------------------

On the placement of top-place-9, the tree of top-cts-10 spread the top's registers over 208 ps
at SS and 200 ps at FF. One register tree served regions A and B and the scan pipeline's flops
in region P, at the west end of the middle channel, so its branch points sat off-centre: a
fourth-level buffer at (320, 15) um drove 24 leaf buffers between x 361 and 444 um, through
105.6 fF of wire. That leaf net took 268 ps at SS and 242 ps at FF, so the top's registers came
170 ps after a slice's registers at FF and 106 ps before them at SS. Hold repair then put 5,596
hold buffers in, three of them (330 ps) on the D pin of the output register whose select path
was setup-critical.

``flow/sdmx_top/clock_prepare.tcl`` now puts each region's registers on a buffer of their own
at the region's west end, beside the channel that the trunk comes down, before the tree is
built. The tree builder then makes one tree for each region, and the root net keeps the
partitions, the two region buffers and region P's flops.

============================== ============== ============== ==============
figure                         top-cts-10     top-cts-11     top-cts-12
============================== ============== ============== ==============
placement                      top-place-9    top-place-9    top-place-10
region trees                   no             yes            yes
setup WNS, SS                  -115.1 ps      -65.1 ps       -67.5 ps
setup failing ends             953            551            512
hold WNS, FF                   -22.5 ps       -19.6 ps       -17.9 ps
register spread, SS            208.5 ps       42.7 ps        41.6 ps
register spread, FF            200.5 ps       140.0 ps       141.6 ps
buffers                        16,224         14,150         14,130
============================== ============== ============== ==============

The trunk trim found the registers 53 ps ahead of the partitions' with all 29 delay buffers in
place, and removed none. top-place-10 differs from top-place-9 by the order of chain 10, which
now starts at region A's west end beside scan_in[10] and ends at region B's west end (the first
flop had been 420 um from its port, -115.1 ps in top-cts-10).
The worst setup ends of top-cts-12 are a top input wired straight to slice 2 (upl2_tx_tready,
-67.5 ps, whose port sits on the south edge below slice 0), the other-owner view between
outputs 5 and 3, and slice 2's beats into output 5. Hold misses are top inputs wired straight
to slice 1 and a host credit input (-17.9 ps at FF).
The spread at FF stays at 140 ps, against 42 ps at SS; its cause was not traced.
