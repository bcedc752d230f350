Slice outline from trial synthesis
==================================

The first placement of the slice (slice-place-1) read 51.5% utilization against the 48% that
the outline was derived for.
The outline script took the cell area of the synthesized netlist, in which every flip-flop is a
``DFFHQNx1``, but the flow then swaps each one for the larger ``SDFHx1`` scan flop.
About 15,800 flops grew the area by about 3.5 points.

The outline script now counts each flop at the size of its scan flop.
The second run (slice-place-2) read 47.9% at the floorplan and 48.2% after repair, with the
aspect ratio at 1.50.

============================= =================== ===================
figure                        slice-place-1       slice-place-2
============================= =================== ===================
core                          224.8 x 150.1 um    232.9 x 155.5 um
utilization, placed           51.5%               48.2%
setup WNS                     +84.1 ps (global)   +58.5 ps (detailed)
cells, taps aside             52,360              53,098
============================= =================== ===================

The slice holds about 53,000 cells against the plan's estimate of 19,000, so the outline is
about 233 x 156 um rather than 185 x 123 um.
The two frame buffers (about 7,400 cells each, mostly the prefetch and descriptor flops) and the
two 16-beat destination FIFOs take most of it.
The SRAMs take 141 um of the 233 um width, because the buffer channels are sized for the
buffer logic at 70% density.

Not checked in this run: clock tree, routing, IR drop.
