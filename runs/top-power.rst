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

The top's grid now takes v6 (``flow/sdmx_top/pdn.tcl``): the partitions' macro grid has no
halo, M7 straps at 5.4 um, M8 at 10.8 um.
Still open: the partitions' node reads 1.3% and region A 0.93% against 0.8%. At 5.4 um the M7
straps take 29% of the M7 tracks that the wires crossing the partitions need; the next step is
judged at the top's next global route. VSS was not rerun for the variants.
