Top placement
=============

The first placement of the top (top-place-1) took the partitions' views from their placed
databases (abstract LEFs and one Liberty file a corner, each written in its own session) and
placed the top's own 19,113 cells in regions A and B and the channels.
The die is 695.4 x 345.1 um, sized from the partitions' LEFs, with every gap between
partitions, and to the die edge, between 9.79 and 9.98 um.

============================ ============ =========== ============= =============== ===============
stage                        WNS (ps)     TNS (ns)    failing ends  region A util   region B util
============================ ============ =========== ============= =============== ===============
global placement             -1,711       -196.3      371           13.7%           7.3%
after repair, not legalized  -823         -66.9       280           --              --
legalized                    -1,121       -108.2      284           21.2%           14.2%
============================ ============ =========== ============= =============== ===============

Every failing path ends at the crossbar's per-source hold flops (``u_xbar.src_hold``).
The worst starts at ``u_xbar.u_out0.u_arbiter.last_soon_q[0]`` in region A and crosses between
the regions four or five times, each long wire 130 to 180 ps, through the arbiters' pick and
owner logic and the OR of all eight outputs' holds:

::

  u_xbar.u_out0.u_arbiter.last_soon_q[0]/QN   77.6
  wire3522/Y (BUFx16f)                       346.9
  wire3030/Y (BUFx12f)                       792.1
  wire2848/Y (BUFx16f)                      1103.8
  wire2806/Y (BUFx12f)                      1552.6
  wire2768/Y (BUFx4f)                       1786.7
  u_xbar.src_hold[0]/D                      2055.2   slack -1120.9

The skip rule and the hold accounting added for the uplink gaps (uplink-gap) made each output's
decision depend on the other region's outputs in the same cycle.
No placement setting can close a path that crosses the lookup partition five times in one
cycle; the crossbar must register every signal that passes from one region to the other.
The crossbar now registers each output's owner and hold beside the output, so every crossing is
register to register; a grant that a one-cycle-old view lets through to a source taken
elsewhere is withdrawn at the grant flop, and an assertion checks that no second output grants a
source one cycle after the first.
Synthesis had also merged the eight outputs' identical ``last_soon`` registers into the one of
output 0, which put region B's logic behind a register in region A; each output now keeps only
the bits it uses.

=================================== ============ ============= =============
run                                 WNS (ps)     TNS (ns)      failing ends
=================================== ============ ============= =============
top-place-1, global placement       -1,711       -196.3        371
top-place-2, global placement       -792.5       -292.2        1,042
top-place-2, after wire buffering   -303.4       -25.6         193
=================================== ============ ============= =============

After the change the crossbar's crossings pass once the wires are buffered (owner to the other
outputs' view +68.7 ps, grant to the slice 3 hold input +47.7 ps).
The failures left are the unbuffered synchronous core reset from one flop (946 ends at global
placement, -295 ps after buffering) and the path from ``scan_in`` across the die to
``u_slice1`` (-303 ps in the functional mode, where the chain is idle).
The four host lanes' ``crd_ready`` registers were merged into one in region A and miss by 5 to
17 ps.
The buffered figures come from a scratch run of the repair step and are not reproduced by the
flow yet.

Other findings of the run:

- The detailed placement step crashed in ``check_placement`` (a vector range error, with the
  fences), so the legalized database was saved from the failed step and no ``placed.odb`` exists.
- About 6,090 repeaters that repair placed over the partitions were moved to the nearest
  channel edge, which lumps the crossing wires' repeaters; their placement must be planned.
- The grid uses sparse M7 straps between the partitions' M6 pins and the M8 and M9 mesh,
  because joining M6 straight to M9 failed (PDN-0179); they take about 5% of the M7 tracks.
- 56 lookup request inputs that the lookup never reads (unused tag and learn destination bits)
  have no check in its view and show as unconstrained endpoints at the top.

Not run: clock tree, routing, IR drop.


Beat selects and synthesis buffers (top-place-6 to top-place-9)
---------------------------------------------------------------

The top's placed setup had stood at about -510 ps since top-place-5 (-512.8 ps in top-cts-9).
Its worst path ran from a slice's source valid to the output registers and crossed the lookup
partition four times through five repeaters of 180 ps each:

::

  _17098_       BUFx3_ASAP7_75t_SL     248.3    56.2
  load_slew3248 BUFx16f_ASAP7_75t_R    405.6    61.3
  wire3247      BUFx16f_ASAP7_75t_R    407.7   267.6
  wire3100      BUFx16f_ASAP7_75t_R    411.0    74.0
  wire2969      BUFx16f_ASAP7_75t_R    424.3   266.5
  _20581_       AO32x1_ASAP7_75t_R     386.6    70.7    slack -512.8

The BUFx2 and BUFx3 cells of that tree came from synthesis, which had built it before placement.
The floorplan's region votes sent each buffer to the region of most of its loads, so the levels
of one tree alternated between regions A and B. The floorplan now removes the synthesis buffers
before the votes (top-place-6). Placement repair then built the tree itself, but as a chain of
14 load-slew buffers of about 20 loads each (-544.5 ps), because the valid reached about 1,300
gates: synthesis folds each output's select (valid AND destination bit) into the AND-OR gate of
every data bit, so one source valid drove between 400 and 1,340 gates in both regions. A keep
attribute on the select wire did not stop it. The canonicalization script now moves the eight
select AND gates of each output into a submodule that synthesis keeps (``u_beat_select``), so a
valid drives one gate an output and each select feeds a tree of 170 loads beside its output.
The netlist's function is unchanged: the sign-off command's rtl, equiv and gatesim checks pass
on it and on the routed netlist (top-signoff-9).

The 48 ends left were scan ports and the scan-enable tree. The scan pipeline's flops for chains
8 and 9 sat in region A, and their port buffers in region B, with the ports at the west end of
the middle channel (816 ps against 470). Out of the regions, the flops were placed over the
lookup and moved to its edges (top-place-8). They now form region P at the west end of the
middle channel, beside their ports (top-place-9).

=================================== ============ ============= =============
run                                 WNS (ps)     TNS (ps)      failing ends
=================================== ============ ============= =============
top-cts-9's placement               -512.8       -123,193      1,035
top-place-6, no synthesis buffers   -544.5       -244,061      1,166
top-place-7, kept beat selects      -513.7       -2,698        48
top-place-8, scan pipeline free     -514.0       -3,028        24
top-place-9, region P               -17.2        -17.2         1
=================================== ============ ============= =============

The last end in top-place-9 runs from one output's owner to another output's view of the
other owners, across the lookup three times through the OR gates between them (-17.2 ps).
Standard cells per 20 um column of x between 240 and 440 um now number 2,100 to 2,900, where
top-grt-13's placement had 1,200 to 3,600, with its peak in the east half.

A probe of ``repair_design -pre_placement`` (gain buffering) on top-place-6's global placement
read -466.6 ps, with the load-slew chain on the valid still there, and ``-buffer_gain`` is
deprecated in the installed OpenROAD and stopped with EST-0104; neither was kept.
From top-place-9 on, the slice's views are those written from the database of slice-eco-9
(runs/partition-eco), whose swaps mend the slice's input hold miss.
