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
