Lookup clock tree trial
=======================

A trial clock tree on the placed lookup partition (lookup-cts-1) left no setup violation, but
hold repair stopped with RSZ-0060 (buffer limit reached) on 11,310 hold violations at scan
inputs, the worst -103 ps.
The scan chains are stitched by location in bands of 10 um, so consecutive flops often hang on
different clock-gate branches and SRAM-side leaves whose arrivals differ.

Fixes to try in the next run, together: free the kit's hold-buffer delay cells, order each chain
by clock-gate branch, hang the SRAM clock pins on the register tree and set the clock wire RC to
M5 before the tree is built.
Not yet run.
