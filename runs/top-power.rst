Top power grid
==============

Sign-off's drop analysis of the first top layout (top-signoff-3, on top-final-1) read 10.675%
on VDD and 3.498% on VSS, against 0.8%:

::

  fail drop/VDD: 10.675 % (at most 0.8), 74.7 mV at wire7582 (180.144, 168.75)
  fail drop/VSS: 3.4979 % (at most 0.8), 24.5 mV at u_slice0 (127.515, 87.177)
  note: static, with ideal supplies: VDD over its 32 pin shapes on M9

Its node voltages, grouped by where they lie, give three separate causes:

================================ ============ ===========================================
zone                             worst VDD    cause
================================ ============ ===========================================
middle channel (between slices)  10.675%      outer rows' rails reach no strap
partitions (node at the centre)  3.791%       sparse M7 straps over the partitions
channel beside the lookup        1.621%
region A                         1.329%
region B                         0.987%
================================ ============ ===========================================

The worst nodes are the M1 rail of the row at y = 168.75 um, between slices 0 and 2, falling
smoothly from x = 171 to 182 um.
The grid's M5 straps in that channel run only from 169.233 to 175.793 um (between its
outermost M6 straps), so the outer rows' rails have no via to them and are fed along the
0.018 um rails from the channel's ends; the partitions' macro grid keeps the rows' halo
(1.08 um) free of the core grid's straps.

Each variant below replaced the top grid on the sign-off run's own layout database and ran
sign-off's own drop script on it (same instance powers and sources), so only the grid differs.
The variants are local runs of ``pdngen`` and PSM, not sign-off runs.

=========================================== ======== ======== ======== ======== ========
variant                                     worst    middle   parts    A        B
=========================================== ======== ======== ======== ======== ========
v0 as built (sign-off's own run)            10.675   10.675   3.791    1.329    0.987
v4 partition grid halo 0                    3.79     0.563    3.791    1.329    0.987
v2 M7 and M8 at 10.8 um, halo kept          10.64    10.643   2.238    0.988    0.708
v5 halo 0, M7 and M8 at 10.8 um             2.24     0.501    2.238    0.988    0.708
v6 halo 0, M7 at 5.4 um, M8 at 10.8 um      1.31     0.468    1.311    0.927    0.658
=========================================== ======== ======== ======== ======== ========

Drops in percent of 0.7 V at VDD.
An M5 strap that runs to the die's boundary (``-extend_to_boundary``) changed nothing (v3, v5 with it,
gave v5's figures to the last digit), since the halo, not the strap's end, cut the rails off.

The top's grid then took v6 (``flow/sdmx_top/pdn.tcl``): the partitions' macro grid has no
halo, M7 straps at 5.4 um, M8 at 10.8 um.
Still open: the partitions' node reads 1.3% and region A 0.93% against 0.8%. At 5.4 um the M7
straps take 29% of the M7 tracks that the wires crossing the partitions need; the next step is
judged at the top's next global route. VSS was not rerun for the variants.

Grid for the closing routes
---------------------------

Sign-off's run on the fourth top layout (top-signoff-13, on top-final-4) read 1.3114% on VDD and
1.3317% on VSS against 0.8%, both at slice 1's centre:

::

  Worstcase IR drop: 9.18e-03 V
  Percentage drop  : 1.31 %
  u_slice1,VDD,M1,567.9330,87.5610,0.690820
  u_slice1,VSS,M1,567.9330,87.1770,0.009322

The analysis puts a partition's whole current on one node of each of its M6 pins, at the
partition's centre, so the reading is set mostly by the M6 run from that point to the nearest
M7 strap of the net.
In top-signoff-13, 76.2 of slice 1's 92.9 mA entered its pins through the two VDD straps 2.5
and 2.9 um either side of the centre, and about 3 mA ran along each pin to them.
Slices 0 and 2, whose centres lie 0.5 um from a strap, read 0.57 to 0.61% once M8 and M9 were
dense (g1), while slices 1 and 3 still read 0.93 to 1.02%.
M7 straps cannot be made wider to carry more for their tracks: the technology LEF allows only M7
widths of 0.032, 0.16, 0.288, 0.416 and 0.544 um, and the KLayout deck caps M7 at 0.64 um.

Each variant replaced the whole top grid on a copy of the top-final-4 database (every special
wire and pin of VDD and VSS removed, then ``pdngen``) and was analysed with PSM under sign-off's
settings: the same layer and cut resistances, the cell powers of top-signoff-13's power table,
the partitions at their own runs' power (64.92 mW a slice, 63.86 mW the lookup) and the M9 pins
as sources.
Sign-off turns the pins into wires and gives their boxes to one pin of its own, while these runs
take the pins as they are.
On the unchanged grid (g0) both voltage files equal top-signoff-13's byte for byte, and the
committed grid rebuilt this way gave the same 151,588 shapes and figures again.
The runs (top-power-2) are local PSM runs, not sign-off runs.

A track is counted as taken when a 32 nm wire on it would stand within 72 nm (the spacing of
wide M7) of a supply strap that runs over at least half the partition's height.
The lookup spans 2,899 M7 tracks, so with the router's 10% reserve the 1,400 crossing wires
need at most 1,343 to be taken.

=== ============================================ ============= ============= ============= ============= ====== =====
run description                                  VDD, VSS      partitions    region A      region B      lookup slice
=== ============================================ ============= ============= ============= ============= ====== =====
g0  as built: M7 5.4, M8 10.8, M9 21.6 um        1.311, 1.332  1.311, 1.332  0.654, 0.555  0.359, 0.427  775    966
g1  M8 and M9 at 5.4 um, M7 5.4 um               1.024, 0.963  1.024, 0.963  0.634, 0.529  0.340, 0.405  775    966
g2  g1 with M7 at 10.8 um                        1.840, 1.840  1.840, 1.840  0.653, 0.550  0.361, 0.418  382    494
g3  g1 with M7 at 21.6 um                        2.858, 2.572  2.858, 2.572  0.705, 0.594  0.426, 0.453  198    242
g4  g1, partitions 10.8 um from centre           0.634, 0.539  0.457, 0.507  0.634, 0.529  0.347, 0.405  357    441
g5  g4, core M7 10.8 um, partitions 5.4 um       0.653, 0.550  0.407, 0.454  0.653, 0.550  0.370, 0.419  730    898
g6  g5, partitions 10.8 um                       0.653, 0.550  0.445, 0.502  0.653, 0.550  0.370, 0.419  357    441
g7  g5, partitions 16.2 um                       0.653, 0.550  0.465, 0.531  0.653, 0.550  0.370, 0.419  229    313
g8  g5, partitions 21.6 um                       0.653, 0.550  0.475, 0.546  0.653, 0.550  0.370, 0.419  189    231
g9  g5, slices 5.4 um, lookup 10.8 um            0.653, 0.550  0.407, 0.447  0.653, 0.550  0.370, 0.419  357    898
=== ============================================ ============= ============= ============= ============= ====== =====

Worst drops are in percent of 0.7 V, VDD first.
The last two columns give the M7 tracks taken over the lookup and over slice 0. Slice 1 lost 990
in g0 and g1, 496 in g2 and 436 in g4 and g6, and the same as slice 0 otherwise.
From g4 on, M8 and M9 are as in g1, the M7 straps over each partition belong to the partition's
own grid and are placed by pitch from its vertical centre line, a VSS and a VDD strap 0.072 um
apart on either side of it, and the core grid's M7 outside the partitions keeps the pitch given
(5.4 um in g4, 10.8 um after).
The channels between partitions read at most 0.470% (VDD) and 0.543% (VSS) from g5 on.

Sign-off reads each partition at its centre, so the pitch over the rest of the partition does
not show in the table.
It does show in the partition's own drop when its pins are fed only where M7 crosses them.
The partitions were analysed alone (the layouts and powers of slice-signoff-7 and
lookup-signoff-5) with their M6 pins kept as wires and sources only at the M7
crossings of each variant:

=================== ============ ============ ============ ============ ============
feed                whole pins   5.4 um       10.8 um      16.2 um      21.6 um
=================== ============ ============ ============ ============ ============
slice, VDD          1.20         1.45         1.62         1.78         2.31
lookup, VDD         0.76         0.76         0.83         0.91         1.75
=================== ============ ============ ============ ============ ============

The whole-pin figures are those of the partitions' own sign-off runs, whose limit is 1.2%.
Fed at g9's crossings, VSS reads 1.41% in the slice (1.16% with whole pins) and 0.57% in the
lookup (0.54%).
The slice's worst node, its channel table SRAM, is at its limit with whole pins and above it with
any M7 feed, the more so the wider the pitch, so the slices keep M7 at 5.4 um.
The lookup gains only 0.07% at 10.8 um, where the crossing wires need the room, while 21.6 um
more than doubles its drop.

The top's grid now takes g9 (``flow/sdmx_top/pdn.tcl``).
It reads 0.653% on VDD and 0.550% on VSS, 0.407% and 0.447% over the partitions, and leaves
2,542 of the lookup's 2,899 M7 tracks free (2,124 in g0).
The worst node lies in region A at two clock buffers on one rail node, where the local grid
sets the drop:

::

  clkbuf_3_0_0_clk_core_region_a_regs,VDD,M1,279.1260,54.8100,0.695564
  clkbuf_3_1_0_clk_core_region_a_regs,VDD,M1,279.1260,54.8100,0.695564

The M7 scheme holds for any pattern of the partitions' supply pins that runs east and west on
M6 with each pin crossing the partition's centre line, as full-width pins do.
A pin that ends short of the centre line gets only the pitched straps, and one shorter than a
pitch may get none.
The M8 and M9 pairs keep 1.0 um apart, the spacing of wide metal in the technology LEF.
The 0.4 um pairs of g0 left the deck's M8.S.8 and M9.S.8 markers, which were not among
top-signoff-13's failing rules.
The via pitches are those of g0 (0.078 um from M6 to M7, 0.114 um from M8 to M9).

``pdngen`` built g9 on a copy of the floorplan stage's database with no warning and no failed
via.
``check_power_grid`` there reports the same 63 unconnected M1 pieces and 90 unplaced instances
on each net as with g0's grid on the same database, and PSM finds every shape of both nets
connected on the top-final-4 copy.

Not run: sign-off on a layout with g9, the KLayout deck on the new grid, and the partitions' own
drop with the slice's rebuilt grid.
The router's checker (``drt::check_drc``) on three windows of 40 to 50 um of the floorplan copy,
with g0 and with g9, had given no result after 16 minutes and was stopped.
M9 at 5.4 um gives each net 128 or 129 pins, all of which the analysis holds at the supply, so
the figures stay optimistic against real bumps.
