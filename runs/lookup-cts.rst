Partition clock trees
=====================

A trial clock tree on the placed lookup partition (lookup-cts-1) left no setup violation, but
hold repair stopped with RSZ-0060 (buffer limit reached) on 11,310 hold violations, the worst
-103 ps, almost all at scan inputs.

The tree builder had put the 55 clock gates and the 8 SRAMs on one macro tree, apart from the
register tree, and the chains were stitched in 10 um bands before the tree existed, so 6,289 of
8,147 shift paths crossed clock leaves.
5,104 of those were inside the 15 ps hold margin, against 3 of the 1,858 paths that stayed on one
leaf.
The scan input's hold time is large at the slow corner (32.6 ps).

Fixes, in the order tried on the lookup:

=========================================== ==================== ============= ==================
clock tree stage                            hold ends before     hold buffers  result
                                            repair
=========================================== ==================== ============= ==================
trial                                       11,310 (-103 ps)     7,082         stopped (RSZ-0060)
SRAM clock pins detached, M5 wire estimate  7,816 (-61 ps)       7,080         stopped (RSZ-0060)
plus chains re-stitched by leaf, HB cells   3,472                2,910         hold met
=========================================== ==================== ============= ==================

On the slice, hanging each SRAM on its nearest leaf made that leaf 110 ps late, since some SRAMs
stand 66 to 106 um from any free-running leaf; their inputs then took 130 to 196 ps of hold
buffers and setup failed by 6.6 ps.
Each SRAM now gets a copy of its nearest leaf buffer beside its clock pin.

Both partitions then passed the clock tree and global route with setup and hold met and no
overflow (lookup-grt-1, slice-grt-1), but with little setup margin in the slice (+0.3 ps).
The register latency spread is 70 to 100 ps, which is likely to fail the sign-off window for
registers on port paths (5% of the period or 30 ps), and the clock gates are clocked 100 to
150 ps before their flops.

Detailed routing ran out of memory for the slice (27.3 GB, beside the lookup's 18 GB) after its
first iteration, which left 25,556 markers, mostly on M2 and M3; the lookup's left 13,699.
The two routes must run one after the other, and higher global-route adjustments on M2 and M3
are the next thing to try.
The floorplan check's chain trace follows buffers only, so it must also follow the HB delay
cells before it is used after the clock tree.
